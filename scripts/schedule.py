#!/usr/bin/env python3
"""Block schedule tables of the lookahead engine.

Prints the slot table for 4, 6, 8 and 10 lanes and writes the Verilog table
module with --verilog FILE. Every table is checked against the schedule rules
before it is printed or written.
"""

import argparse
import itertools
import random
import sys

ROLES = ["P1", "P2", "P3", "P4", "N"]
P1, P2, P3, P4, N = range(5)

# Bank reads and cost pairs of the three bi slots
BI_READS = [(P1, P2, P3), (P1, N, P2, P3), (P2, N, P3)]
BI_COSTS = [((P1, P2), (P1, P3)), ((P1, N), (P2, P3)), ((P2, N), (P3, N))]

# Slots from a search step's last pair to the next step's first pair
LOOP_SLOTS = 3
# Step 1 of the next block also waits one cycle for the predictor median
WRAP_SLOTS = 4
# Free slots a bank needs for the 32 writes of a COLUMN record
MIN_FREE_SLOTS = 4

IDLE = None


def search(role, step, pair):
    return ("search", role, step, pair)


def intra(part):
    return ("intra", part)


def bi(part):
    return ("bi", part)


def plan_eight():
    """The eight-lane table of the specification."""
    pairs = 4
    table = [[IDLE] * pairs for _ in range(23)]

    def run(role, lane_pair_of, start):
        for step in range(3):
            for pair in range(4):
                slot = start + 6 * step + pair
                table[slot][lane_pair_of(slot)] = search(role, step, pair)

    run(P1, lambda slot: 0, 0)
    run(P2, lambda slot: 1, 0)
    run(P3, lambda slot: 2, 2)
    run(N, lambda slot: 3, 2)
    run(P4, lambda slot: 2 if slot in (6, 7, 12, 13) else 0, 4)
    table[0][2] = intra(0)
    table[1][2] = intra(1)
    for part in range(3):
        table[20 + part][0] = bi(part)
    return table


def reads(job):
    """Roles whose banks a job reads."""
    if job is IDLE or job[0] == "intra":
        return []
    if job[0] == "search":
        return [job[1]]
    return list(BI_READS[job[1]])


def check(table, pairs):
    """Return a list of rule violations, empty for a legal table."""
    errors = []
    slots = len(table)
    seen = {}
    last_pair_slot = {}
    for slot, row in enumerate(table):
        busy = {}
        for lane_pair, job in enumerate(row):
            if job is IDLE:
                continue
            for role in reads(job):
                if role in busy:
                    errors.append(f"slot {slot}: bank {ROLES[role]} read twice")
                busy[role] = lane_pair
            if job[0] == "bi":
                if lane_pair != 0:
                    errors.append(f"slot {slot}: bi job off lane pair 0")
                for other in range(1, min(4, pairs)):
                    if row[other] is not IDLE:
                        errors.append(f"slot {slot}: bi job needs lane pair {other} idle")
            if job in seen:
                errors.append(f"slot {slot}: job {job} twice")
            seen[job] = slot
    for role in range(5):
        for step in range(3):
            places = [seen.get(search(role, step, pair)) for pair in range(4)]
            if None in places:
                errors.append(f"{ROLES[role]} step {step + 1} incomplete")
                continue
            if places != sorted(set(places)):
                errors.append(f"{ROLES[role]} step {step + 1} pairs out of order")
            if step > 0:
                previous = seen[search(role, step - 1, 3)]
                if places[0] < previous + LOOP_SLOTS:
                    errors.append(f"{ROLES[role]} step {step + 1} starts too early")
        if all(search(role, step, pair) in seen for step in range(3) for pair in range(4)):
            last_pair_slot[role] = seen[search(role, 2, 3)]
            if seen[search(role, 0, 0)] + slots < last_pair_slot[role] + WRAP_SLOTS:
                errors.append(f"{ROLES[role]} next block starts before its final vector")
    for part in range(2):
        if intra(part) not in seen:
            errors.append(f"intra part {part} missing")
    # The prediction unit makes one set of intra rows a cycle
    if intra(0) in seen and seen.get(intra(1)) == seen[intra(0)]:
        errors.append("both intra parts in one slot")
    for part in range(3):
        if bi(part) not in seen:
            errors.append(f"bi part {part} missing")
            continue
        for role in BI_READS[part]:
            if role in last_pair_slot and seen[bi(part)] < last_pair_slot[role] + LOOP_SLOTS:
                errors.append(f"bi part {part} before the final vector of {ROLES[role]}")
    for role in range(5):
        free = sum(1 for row in table if all(role not in reads(job) for job in row))
        if free < MIN_FREE_SLOTS:
            errors.append(f"bank {ROLES[role]} has only {free} free slots")
    return errors


def search_slots(start, gaps):
    """Slots of the twelve pairs of one search."""
    slots = []
    first = start
    for step in range(3):
        slots.append([first + pair for pair in range(4)])
        if step < 2:
            first = first + 3 + LOOP_SLOTS + gaps[step]
    return slots


def build(pairs, slots_count, starts, gaps):
    """Place searches, intra and bi into a table, or return None."""
    table = [[IDLE] * pairs for _ in range(slots_count)]
    owner = {}
    for role in range(5):
        for step, step_slots in enumerate(search_slots(starts[role], gaps[role])):
            for pair, slot in enumerate(step_slots):
                if slot >= slots_count:
                    return None
                row = table[slot]
                preferred = owner.get(role)
                free = [lp for lp in range(pairs) if row[lp] is IDLE]
                if not free:
                    return None
                lane_pair = preferred if preferred in free else free[0]
                owner.setdefault(role, lane_pair)
                row[lane_pair] = search(role, step, pair)
    final = {role: search_slots(starts[role], gaps[role])[2][3] for role in range(5)}
    for part in range(3):
        ready = max(final[role] for role in BI_READS[part]) + LOOP_SLOTS
        placed = False
        for slot in range(ready, slots_count):
            row = table[slot]
            if any(row[lp] is not IDLE for lp in range(min(4, pairs))):
                continue
            if any(role in reads(job) for job in row for role in BI_READS[part]):
                continue
            row[0] = bi(part)
            placed = True
            break
        if not placed:
            return None
    for part in range(2):
        placed = False
        for slot in range(slots_count):
            row = table[slot]
            if any(job is not IDLE and job[0] in ("bi", "intra") for job in row):
                continue
            free = [lp for lp in range(pairs) if row[lp] is IDLE]
            if free:
                row[free[-1]] = intra(part)
                placed = True
                break
        if not placed:
            return None
    return table


def exhaustive(pairs, lower):
    """Shortest table with back-to-back steps, over every set of search starts."""
    for slots_count in range(lower, 64):
        for starts in itertools.product(range(slots_count - 15), repeat=5):
            if starts[0] != 0:
                continue
            table = build(pairs, slots_count, starts, [(0, 0)] * 5)
            if table is not None and not check(table, pairs):
                return table
    raise SystemExit(f"no table found for {2 * pairs} lanes")


def generate(pairs, tries=20000):
    """Shortest table found for a lane-pair count.

    The exhaustive search over search starts gives a first table. A seeded
    random search over starts and gaps between steps then tries each shorter
    slot count from the lower bound up.
    """
    jobs = 60 + 2
    lower = max(-(-(jobs + 3 * min(4, pairs)) // pairs), 21)
    best = exhaustive(pairs, lower)
    draw = random.Random(pairs)
    for slots_count in range(lower, len(best)):
        for _ in range(tries):
            starts = [draw.randint(0, slots_count - 16) for _ in range(5)]
            gaps = [(draw.randint(0, 3), draw.randint(0, 3)) for _ in range(5)]
            table = build(pairs, slots_count, starts, gaps)
            if table is not None and not check(table, pairs):
                return table
        print(f"{2 * pairs} lanes: no table of {slots_count} slots found", file=sys.stderr)
    return best


def table_for(lanes):
    pairs = lanes // 2
    if lanes == 8:
        return plan_eight()
    return generate(pairs)


def job_text(job):
    if job is IDLE:
        return "--"
    if job[0] == "search":
        return f"{ROLES[job[1]]} s{job[2] + 1}p{job[3]}"
    return f"{job[0]} {job[1] + 1}"


def print_table(lanes, table):
    pairs = lanes // 2
    print(f"{lanes} lanes: {len(table)} slots, {8 * len(table)} cycles per block")
    header = "slot  " + "".join(f"LP{lp:<9}" for lp in range(pairs)) + "free banks"
    print(header)
    for slot, row in enumerate(table):
        busy = {role for job in row for role in reads(job)}
        free = " ".join(ROLES[role] for role in range(5) if role not in busy)
        print(f"{slot:<6}" + "".join(f"{job_text(job):<11}" for job in row) + free)
    print()


def encode(job):
    """Nine-bit job code: type, role, step, pair or part."""
    if job is IDLE:
        return 0
    if job[0] == "search":
        return 1 | job[1] << 2 | job[2] << 5 | job[3] << 7
    if job[0] == "intra":
        return 2 | job[1] << 7
    return 3 | job[1] << 7


def verilog(tables):
    lines = [
        "// Block schedule table, generated by scripts/schedule.py",
        "",
        "module lka_schedule_table #(",
        "  parameter LANES = 8",
        ") (",
        "  input  wire [5:0]             slot,",
        "  output reg  [LANES/2*9-1:0]   jobs,",
        "  output wire [5:0]             last_slot",
        ");",
        "",
        "  // Job code per lane pair: type in 1:0 (search, intra, bi), role in 4:2,",
        "  // step in 6:5, pair or part in 8:7. Lane pair 0 is in the low bits.",
        "  generate",
    ]
    for index, (lanes, table) in enumerate(tables):
        keyword = "if" if index == 0 else "end else if"
        lines.append(f"    {keyword} (LANES == {lanes}) begin : g_lanes_{lanes}")
        lines.append(f"      assign last_slot = 6'd{len(table) - 1};")
        lines.append("")
        lines.append("      always @(*) begin")
        lines.append("        case (slot)")
        for slot, row in enumerate(table):
            codes = ", ".join(f"9'h{encode(job):03x}" for job in reversed(row))
            text = ", ".join(job_text(job) for job in row)
            lines.append(f"          6'd{slot}: jobs = {{{codes}}};  // {text}")
        lines.append("          default: jobs = {LANES/2*9{1'b0}};")
        lines.append("        endcase")
        lines.append("      end")
    lines.append("    end else begin : g_unsupported")
    lines.append("      assign last_slot = 6'd0;")
    lines.append("")
    lines.append("      always @(*) begin")
    lines.append("        jobs = {LANES/2*9{1'b0}};")
    lines.append("      end")
    lines.append("    end")
    lines.append("  endgenerate")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--verilog", help="write the table module to this file")
    parser.add_argument("--lanes", type=int, nargs="*", default=[4, 6, 8, 10])
    args = parser.parse_args()
    tables = []
    failed = False
    for lanes in args.lanes:
        print(f"building the {lanes}-lane table", file=sys.stderr)
        table = table_for(lanes)
        errors = check(table, lanes // 2)
        for error in errors:
            print(f"{lanes} lanes: {error}", file=sys.stderr)
        failed = failed or bool(errors)
        print_table(lanes, table)
        tables.append((lanes, table))
    if failed:
        raise SystemExit("schedule rules violated")
    if args.verilog:
        with open(args.verilog, "w") as handle:
            handle.write(verilog(tables))
        print(f"wrote {args.verilog}", file=sys.stderr)


if __name__ == "__main__":
    main()
