#!/usr/bin/env python3
"""Vt mix by instance count"""

import re
import sys

SLVT_MAX_PCT = 32.0
RVT_MIN_PCT = 30.0

# Cells that are not logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def read_components(path):
    masters = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                inside = True
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside or not text:
                continue
            pending = (pending + " " + text).strip()
            if not pending.endswith(";"):
                continue
            fields = pending.split()
            pending = ""
            if fields[0] != "-" or len(fields) < 3:
                raise ValueError(f"unparsed component line: {text}")
            masters[fields[1]] = fields[2]
    if not masters:
        raise ValueError("no COMPONENTS section or no components")
    return masters


def main():
    if len(sys.argv) != 2:
        print("usage: vt_mix.py DESIGN.def", file=sys.stderr)
        return 2
    print(f"vt_mix: reading {sys.argv[1]}")
    try:
        masters = read_components(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"vt_mix: FAIL: {error}")
        return 1

    # Count logic instances by flavour
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    names = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
    skipped = 0
    for instance, master in masters.items():
        if master.startswith("fakeram") or PHYSICAL.match(master):
            skipped += 1
            continue
        match = FLAVOUR.search(master)
        if not match or match.group(1) not in names:
            print(f"vt_mix: FAIL: unknown master {master} of {instance}")
            return 1
        counts[names[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        print("vt_mix: FAIL: no logic instances")
        return 1
    print(f"{'flavour':8} {'instances':>10} {'share':>8}")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{flavour:8} {counts[flavour]:10d} {100.0 * counts[flavour] / total:7.2f}%")
    print(f"{'total':8} {total:10d}   (fill, tap, decap and macros left out: {skipped})")

    slvt = 100.0 * counts["SLVT"] / total
    rvt = 100.0 * counts["RVT"] / total
    failed = False
    if slvt > SLVT_MAX_PCT:
        print(f"vt_mix: FAIL: SLVT {slvt:.2f}% above {SLVT_MAX_PCT}%")
        failed = True
    if rvt < RVT_MIN_PCT:
        print(f"vt_mix: FAIL: RVT {rvt:.2f}% below {RVT_MIN_PCT}%")
        failed = True
    if failed:
        return 1
    print("vt_mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
