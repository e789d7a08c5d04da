#!/usr/bin/env python3
# Figures of the integration notes

import re
import sys
from pathlib import Path

PREFIXES = {"lka": "", "lka4": "u_lka."}
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
NUMBER = r"-?\d+(?:\.\d+)?"


class Unreadable(Exception):
    pass


def progress(message):
    print(f"integration_figures: {message}", file=sys.stderr)


def read(path):
    if not path.is_file():
        raise Unreadable(f"missing file {path}")
    progress(f"reading {path}")
    return path.read_text().splitlines()


# Rows under the first line that starts with header, up to a blank line or a line that stop matches
def block_after(lines, path, header, stop=None):
    for index, line in enumerate(lines):
        if line.startswith(header):
            rows = []
            for row in lines[index + 1:]:
                if not row.strip() or (stop and re.match(stop, row)):
                    break
                rows.append(row)
            if not rows:
                raise Unreadable(f"{path}: no rows under '{header}'")
            return rows
    raise Unreadable(f"{path}: no line '{header}'")


def match(pattern, line, path):
    found = re.fullmatch(pattern, line.rstrip())
    if not found:
        raise Unreadable(f"{path}: unparsed line: {line.rstrip()}")
    return found


def search(pattern, lines, path, what):
    for line in lines:
        found = re.match(pattern, line)
        if found:
            return found
    raise Unreadable(f"{path}: no {what}")


def table(title, headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    text = [f".. {title}", "", rule, " ".join(f"{cell:{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    text += [" ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    text += [rule, ""]
    return "\n".join(text)


def short(name, prefix):
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    return name.replace("\\", "")


def sram_name(pin, prefix):
    return short(pin, prefix).removesuffix("/clk").removesuffix(".u_macro")


# Boundary reports of the views

def boundary(flow, level):
    reports = {}
    for corner in CORNERS:
        path = flow / "views" / f"{level}_{corner}_boundary.rpt"
        lines = read(path)
        report = {"path": path, "sinks": {}, "srams": {}, "gated": {}, "resets": {}, "references": {}}
        header = "clock  sinks"
        for row in block_after(lines, path, header):
            found = match(rf"(\w+)\s+(all registers|port registers|SRAM clock pins)\s+(\d+)\s+({NUMBER})\s+"
                          rf"({NUMBER})\s+({NUMBER})\s+({NUMBER})", row, path)
            clock, sinks, count, early, low, mean, high = found.groups()
            report["sinks"][(clock, sinks)] = (int(count), early, low, mean, high)
        for row in block_after(lines, path, "SRAM clock pins, late arrival"):
            found = match(rf"\s+(\S+)\s+({NUMBER})", row, path)
            report["srams"][found.group(1)] = found.group(2)
        for row in block_after(lines, path, "Outputs gated by a reset, arrival"):
            found = match(rf"(\w+)\s+(max|min)\s+({NUMBER}) slack\s+({NUMBER}) from (\S+)", row, path)
            output, side, arrival, slack, start = found.groups()
            report["gated"][(output, side)] = (arrival, slack, start)
        for row in block_after(lines, path, "Outputs gated by a reset, late path delay"):
            found = match(rf"(\w+)\s+to (\w+)\s+({NUMBER})", row, path)
            report["resets"][(found.group(1), found.group(2))] = found.group(3)
        for row in block_after(lines, path, "Reference registers"):
            found = match(rf"reference (\w+)\s+(\S+)\s+early\s+({NUMBER}) late\s+({NUMBER})", row, path)
            report["references"][found.group(1)] = found.groups()[1:]
        for key in [("clk", "all registers"), ("clk", "port registers"), ("clk", "SRAM clock pins"),
                    ("hclk", "all registers"), ("hclk", "port registers")]:
            if key not in report["sinks"]:
                raise Unreadable(f"{path}: no row for {key[0]} {key[1]}")
        if len(report["gated"]) != 10 or len(report["resets"]) != 5 or set(report["references"]) != {"clk", "hclk"}:
            raise Unreadable(f"{path}: reset-gated outputs or reference registers incomplete")
        reports[corner] = report
    if set(reports["slow"]["srams"]) != set(reports["fast"]["srams"]):
        raise Unreadable("the boundary reports list different SRAM clock pins at SS and FF")
    return reports


def insertion_table(reports):
    rows = []
    for key, (count, *_rest) in reports["slow"]["sinks"].items():
        slow = reports["slow"]["sinks"][key]
        fast = reports["fast"]["sinks"][key]
        rows.append([f"``{key[0]}``", f"{count} {key[1]}", slow[1], f"{slow[2]} to {slow[4]}", slow[3],
                     fast[1], f"{fast[2]} to {fast[4]}", fast[3]])
    return table("clock insertion from the boundary reports, ps from the block's clock pin",
                 ["clock", "sinks", "SS early mean", "SS late", "SS late mean", "FF early mean", "FF late",
                  "FF late mean"], rows)


def reference_table(reports, prefix):
    rows = []
    for clock in ("clk", "hclk"):
        for corner in CORNERS:
            register, early, late = reports[corner]["references"][clock]
            rows.append([f"``{clock}``", CORNER_NAMES[corner], early, late, f"``{short(register, prefix)}``"])
    return table("reference registers of the port budgets, ps from the clock pin with BUFx2_ASAP7_75t_R on it, "
                 "less its delay", ["clock", "corner", "early", "late", "register"], rows)


def gated_table(reports, prefix):
    rows = []
    for output in ("win_tready", "res_tvalid", "hreadyout", "hresp", "irq"):
        late = reports["slow"]["gated"][(output, "max")]
        early = reports["fast"]["gated"][(output, "min")]
        rows.append([f"``{output}``", late[0], f"``{short(late[2], prefix)}``", early[0],
                     f"``{short(early[2], prefix)}``"])
    first = table("reset-gated outputs, arrival in ps from the clock pin",
                  ["output", "late at SS", "late start point", "early at FF", "early start point"], rows)
    rows = []
    for key, delay in reports["slow"]["resets"].items():
        rows.append([f"``{key[0]}`` to ``{key[1]}``", delay, reports["fast"]["resets"][key]])
    second = table("reset pin through the synchroniser's clear pin, late path delay in ps",
                   ["path", "SS", "FF"], rows)
    return first + "\n" + second


# Clock reports of the routed layout

def clock_reports(flow, level):
    reports = {}
    for corner in CORNERS:
        path = flow / "final" / f"clock_skew_{corner}.rpt"
        lines = read(path)
        report = {"rows": {}, "offsets": {}, "srams": {}}
        for row in block_after(lines, path, "clock  pins"):
            found = match(rf"(\w+)\s+(registers|free|gated|early|sram)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+"
                          rf"({NUMBER})\s+({NUMBER})", row, path)
            clock, label, count, low, mean, high, spread = found.groups()
            report["rows"][(clock, label)] = (int(count), low, mean, high, spread)
        for line in lines:
            found = re.match(rf"early branch (\w+) ({NUMBER}) ps before the mean", line)
            if found:
                report["offsets"][found.group(1)] = found.group(2)
            elif line.startswith("early branch: none"):
                raise Unreadable(f"{path}: {line.strip()}, but the notes describe the early branch on every level")
        if not report["offsets"]:
            raise Unreadable(f"{path}: no 'early branch' line, so the report comes from the clock report script of "
                             "before the branch was reported apart; run make clock-skew again")
        if (("clk", "early") not in report["rows"]) or ("clk" not in report["offsets"]):
            raise Unreadable(f"{path}: no early row or offset for clk")
        for row in block_after(lines, path, "SRAM clock pins"):
            found = match(rf"\s*({NUMBER})\s+(\w+)\s+(\S+)", row, path)
            report["srams"][found.group(3)] = found.group(1)
        if len(report["srams"]) != report["rows"][("clk", "sram")][0]:
            raise Unreadable(f"{path}: the SRAM section lists {len(report['srams'])} pins, the summary "
                             f"{report['rows'][('clk', 'sram')][0]}")
        reports[corner] = report
    return reports


def spread_table(reports):
    rows = []
    for key, (count, *_rest) in reports["slow"]["rows"].items():
        if key not in reports["fast"]["rows"]:
            raise Unreadable(f"the FF clock report has no {key[0]} {key[1]} row")
        slow = reports["slow"]["rows"][key]
        fast = reports["fast"]["rows"][key]
        rows.append([f"``{key[0]}``", key[1], count, f"{slow[1]} to {slow[3]}", slow[2], slow[4],
                     f"{fast[1]} to {fast[3]}", fast[2], fast[4]])
    return table("rising arrival at every register and SRAM clock pin, ps, from the clock reports",
                 ["clock", "pins", "count", "SS range", "SS mean", "SS spread", "FF range", "FF mean",
                  "FF spread"], rows)


def offset_table(reports):
    rows = []
    for clock, offset in reports["slow"]["offsets"].items():
        if clock not in reports["fast"]["offsets"]:
            raise Unreadable(f"the FF clock report has no early branch offset for {clock}")
        count = reports["slow"]["rows"][(clock, "early")][0]
        rows.append([f"``{clock}``", count, offset, reports["fast"]["offsets"][clock]])
    return table("early window-ingest branch, ps before the mean arrival of the other registers",
                 ["clock", "registers", "SS", "FF"], rows)


def sram_table(bounds, clocks, prefix):
    rows = []
    for pin in sorted(bounds["slow"]["srams"]):
        instance = pin.removesuffix("/clk")
        for corner in CORNERS:
            if instance not in clocks[corner]["srams"]:
                raise Unreadable(f"the {corner} clock report has no SRAM {instance}")
        rows.append([f"``{sram_name(pin, prefix)}``", bounds["slow"]["srams"][pin], bounds["fast"]["srams"][pin],
                     clocks["slow"]["srams"][instance], clocks["fast"]["srams"][instance]])
    if len(rows) != len(clocks["slow"]["srams"]):
        raise Unreadable("the clock report and the boundary report list different SRAMs")
    return table("SRAM clock pins, late arrival in ps: boundary reports (derated, from the clock pin) and clock reports",
                 ["SRAM", "boundary SS", "boundary FF", "clock report SS", "clock report FF"], rows)


# Port budgets as the views read them

def liberty_logs(flow):
    logs = {}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            path = flow / "views" / "read" / f"liberty_{mode}_{corner}.log"
            lines = read(path)
            verdict = search(r"read_liberty_top: (PASS|FAIL.*)$", lines, path, "verdict line")
            log = {"verdict": verdict.group(1), "rows": {}, "open": {}, "budgets": {}}
            for line in lines:
                found = re.match(rf"note: (\w+) budgets count from ({NUMBER}) ps \(early\) and ({NUMBER}) ps \(late\)",
                                 line)
                if found:
                    log["budgets"][found.group(1)] = found.groups()[1:]
                found = re.match(r"(\w+)\s+(input|output)\s+\d+\s+\S+\s+\S+\s+unconstrained: (\d+) \((.*)\)", line)
                if found:
                    log["open"][(found.group(1), found.group(2))] = found.group(4).strip("{}")
            for row in block_after(lines, path, "group    direction  check", r"Wrote "):
                found = match(rf"(\w+)\s+(input|output)\s+(setup|hold)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+"
                              rf"({NUMBER})\s+(pass|FAIL.*)", row, path)
                group, direction, check, model, block, without, difference, result = found.groups()
                log["rows"][(group, direction, check)] = (model, block, without, difference, result)
            logs[(mode, corner)] = log
    return logs


def budget_tables(logs):
    text = []
    for mode in ("func", "shift"):
        slow = logs[(mode, "slow")]
        fast = logs[(mode, "fast")]
        rows = []
        for (group, direction, check), figures in slow["rows"].items():
            if check != "setup":
                continue
            hold = fast["rows"].get((group, direction, "hold"))
            if hold is None:
                raise Unreadable(f"liberty_{mode}_fast.log has no hold row for {group} {direction}")
            rows.append([group, direction, figures[0], figures[2], figures[4], hold[0], hold[2], hold[4]])
        verdicts = f"{slow['verdict']} at SS, {fast['verdict']} at FF"
        text.append(table(f"{mode}: worst port slack in ps, model in a top against the block alone without the common "
                          f"path credit (make views-read, {verdicts})",
                          ["group", "direction", "setup SS model", "setup SS block", "result", "hold FF model",
                           "hold FF block", "result"], rows))
    rows = []
    for corner in CORNERS:
        for clock, (early, late) in logs[("func", corner)]["budgets"].items():
            rows.append([CORNER_NAMES[corner], f"``{clock}``", early, late])
    if len(rows) != 4:
        raise Unreadable("the functional liberty logs do not give both clocks' budget latencies at both corners")
    text.append(table("budget clock latency in the top (driver's arrival at the pin plus the reference register), ps",
                      ["corner", "clock", "early", "late"], rows))
    open_ports = sorted({(group, direction, ports) for log in logs.values()
                         for (group, direction), ports in log["open"].items()})
    if open_ports:
        text.append(".. ports without a budget in the model: "
                    + "; ".join(f"{group} {direction} {ports}" for group, direction, ports in open_ports) + "\n")
    return "\n".join(text)


# Pins, drop, census, Vt mix, spares, flat top, power

def pin_table(flow):
    path = flow / "check_pins.log"
    lines = read(path)
    verdict = search(r"pin tracks: (PASS|FAIL): (.*)$", lines, path, "verdict line")
    rows = []
    for line in lines:
        found = re.match(r"pin tracks: (\S+): (\d+) signal pins?, (\d+) shapes?, (\d+) miss", line)
        if found:
            rows.append([f"``{Path(found.group(1)).name}``", found.group(2), found.group(4)])
    layers = {}
    for line in lines:
        found = re.match(rf"pin tracks: (M\d) (\w+): \d+ shapes, kit tracks at (\w) = ({NUMBER}) \+ ({NUMBER}) n um, "
                         rf"wire ({NUMBER}) um", line)
        if found:
            layers.setdefault(found.group(1), [set(), found.groups()[2:]])[0].add(found.group(2))
    if not rows or not layers:
        raise Unreadable(f"{path}: no file or layer lines")
    first = table(f"signal pins on the kit's tracks (make check-pins: {verdict.group(1)}, {verdict.group(2)})",
                  ["file", "signal pins", "off track"], rows)
    rows = [[layer, ", ".join(sorted(edges)), f"{axis} = {start} + {step} n um", f"{wire} um"]
            for layer, (edges, (axis, start, step, wire)) in sorted(layers.items())]
    return first + "\n" + table("pin layers and track centres from the block's origin",
                                ["layer", "edges", "track centres", "pin width"], rows)


def drop_table(flow):
    rows = []
    notes = []
    for shift, label in (("", "none"), ("_shift_x", "25 um in x"), ("_shift_y", "25 um in y"), ("_shift_xy", "both")):
        path = flow / f"ir_drop{shift}.rpt"
        lines = read(path)
        supply = match(rf"Static drop at the (\w+) corner, supply ({NUMBER}) V, fed at the bumps", lines[0], path)
        match(rf"Bumps shifted by ({NUMBER}) um in x and ({NUMBER}) um in y", lines[1], path)
        rails = {}
        for row in lines[3:]:
            found = re.fullmatch(rf"(VDD|VSS)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})",
                                 row.strip())
            if found:
                rails[found.group(1)] = found.groups()[1:]
            elif re.match(r"(VDD|VSS): \d+ pads lie over no strap", row):
                notes.append(f"{label}: {row.strip()}")
            elif row.strip():
                raise Unreadable(f"{path}: unparsed line: {row}")
        if set(rails) != {"VDD", "VSS"}:
            raise Unreadable(f"{path}: no drop for both rails")
        worst = max(rails, key=lambda rail: float(rails[rail][1]))
        rows.append([label, f"{rails['VDD'][1]} mV ({rails['VDD'][3]}%)", f"{rails['VSS'][1]} mV ({rails['VSS'][3]}%)",
                     f"{rails['VDD'][0]} / {rails['VSS'][0]}", f"{worst} at {rails[worst][4]}, {rails[worst][5]} um"])
    text = table(f"static drop of the placed layout at {supply.group(1)}, {supply.group(2)} V, bumps shifted",
                 ["bump shift", "VDD worst", "VSS worst", "pads VDD / VSS", "worst point"], rows)
    if notes:
        text += "\n" + "\n".join(f".. {note}" for note in notes) + "\n"
    return text


def census_table(flow):
    path = flow / "hold_census.log"
    lines = read(path)
    rows = [match(r"(.+?)\s+(\d+)", row, path).groups() for row in block_after(lines, path, "class ", r"Hold buffer chains")]
    ports = [match(r"(.+?)\s+(\d+)", row, path).groups() for row in block_after(lines, path, "behind input port", r"scan link")]
    if rows[-1][0] != "total":
        raise Unreadable(f"{path}: no total row in the class table")
    links = []
    for row in block_after(lines, path, "scan link"):
        links.append(match(r"(.+?)\s+(\d+)\s+(\d+)", row, path).groups())
    first = table("hold buffers of the final layout by the pins they protect (make hold-census)",
                  ["class", "buffers"], [list(row) for row in rows])
    second = table("hold buffers behind input ports", ["port", "buffers"],
                   [[f"``{name}``" if name != "all input ports" else name, count] for name, count in ports])
    third = table("scan links", ["scan link", "links", "buffered"], [list(row) for row in links])
    return "\n".join([first, second, third])


def vt_table(flow):
    path = flow / "final" / "vt_mix.rpt"
    lines = read(path)
    verdict = search(r"vt_mix: (PASS|FAIL.*)$", lines, path, "verdict line")
    rows = []
    for row in block_after(lines, path, "flavour", r"vt_mix: "):
        found = match(rf"(SLVT|LVT|RVT|total)\s+(\d+)\s+(?:({NUMBER})%|\(fill, tap, decap and macros left out: (\d+)\))",
                      row, path)
        rows.append([found.group(1), found.group(2), f"{found.group(3)}%" if found.group(3) else "100%"])
    if [row[0] for row in rows] != ["SLVT", "LVT", "RVT", "total"]:
        raise Unreadable(f"{path}: flavours incomplete")
    return table(f"threshold mix of the logic instances of the final layout (make vt-mix: {verdict.group(1)})",
                 ["flavour", "instances", "share"], rows)


def spare_table(flow):
    path = flow / "check_spares.log"
    lines = read(path)
    verdict = search(r"check_spares: (PASS|FAIL)", lines, path, "verdict line")
    plan = search(r"check_spares: the plan has (\d+) cells in (\d+) groups", lines, path, "plan line")
    area = search(rf"check_spares: (\d+) spare cells, ({NUMBER}) um2", lines, path, "cell count line")
    reach = search(rf"check_spares: \d+ points sampled, a spare of each type within ({NUMBER}) um of every one "
                   rf"\(limit ({NUMBER}) um\)", lines, path, "reach line")
    return table(f"spare cells of the final layout (make check-spares: {verdict.group(1)})",
                 ["groups", "cells", "area", "farthest point from a spare of each type"],
                 [[plan.group(2), area.group(1), f"{area.group(2)} um2", f"{reach.group(1)} um"]])


def flat_table(flow, prefix):
    rows = []
    clocks = []
    moved = []
    for mode in ("func", "shift"):
        for corner in ("fast", "slow"):
            path = flow / f"flat_top_{mode}_{corner}.rpt"
            lines = read(path)
            alone = search(rf"worst internal hold alone: ({NUMBER}) ps at (\S+)", lines, path, "hold alone line")
            flat = search(rf"worst internal hold flat: ({NUMBER}) ps at (\S+)", lines, path, "hold flat line")
            verdict = search(r"verdict: internal hold flat in the top is (met|negative)", lines, path, "verdict line")
            rows.append([mode, CORNER_NAMES[corner], alone.group(1), flat.group(1),
                         f"{float(flat.group(1)) - float(alone.group(1)):+.2f}", f"``{short(flat.group(2), prefix)}``",
                         verdict.group(1)])
            for row in block_after(lines, path, "class        clocks"):
                found = match(r"(\w+)\s+(\w+>\w+)\s+(\d+)\s+([-+]?\d+\.\d+)\s+([-+]?\d+\.\d+)", row, path)
                if max(abs(float(found.group(4))), abs(float(found.group(5)))) > 0.05:
                    moved.append([mode, CORNER_NAMES[corner], found.group(1), found.group(2), found.group(3),
                                  found.group(4), found.group(5)])
            for line in lines:
                found = re.match(rf"flat\s+(clk|hclk)\s+\S+\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$", line)
                if found:
                    clocks.append([mode, CORNER_NAMES[corner], f"``{found.group(1)}``", *found.groups()[1:]])
    if len(clocks) != 8:
        raise Unreadable("the flat-top reports do not give both clocks at the block's pin in every run")

    # Give the top's clock once a corner where both modes see the same
    same = all(clocks[index][1:] == clocks[index + 4][1:] for index in range(4))
    clocks = [["both" if same else row[0], *row[1:]] for row in clocks[:4]] + ([] if same else clocks[4:])
    first = table("worst internal hold in ps, the block alone and flat in the test top (make flat-top)",
                  ["mode", "corner", "alone", "flat", "flat - alone", "worst end flat", "verdict"], rows)
    second = table("clock at the block's first cells in the test top, ps",
                   ["mode", "corner", "clock", "early", "late", "slew"], clocks)
    third = table("ends within 40 ps that moved more than 0.05 ps flat, least and most move in ps",
                  ["mode", "corner", "class", "clocks", "ends", "least", "most"], moved) if moved else \
        ".. no end within 40 ps moved more than 0.05 ps flat\n"
    return "\n".join([first, second, third])


def power_rows(path, label):
    lines = read(path)
    groups = {}
    for line in lines:
        found = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found:
            try:
                groups[found.group(1)] = [float(value) * 1000 for value in found.groups()[1:]]
            except ValueError:
                raise Unreadable(f"{path}: unparsed line: {line}")
    if "Total" not in groups or "Macro" not in groups:
        raise Unreadable(f"{path}: no Total or Macro row")
    total = groups["Total"]
    return [label, f"{total[3]:.1f}", f"{groups['Macro'][3]:.1f}", f"{total[0]:.1f}", f"{total[1]:.1f}",
            f"{total[2]:.2f}"]


def power_table(flow):
    rows = [power_rows(flow / "ir_power.rpt", "placed, default activity, SS (drop check)")]
    for run, label in (("eco_typical", "final, workload, TT"), ("eco_slow", "final, workload, SS")):
        path = flow / f"power_{run}.rpt"
        if path.is_file():
            rows.append(power_rows(path, label))
        else:
            progress(f"no {path} (make power not run), the workload rows are left out")
    return table("power in mW from the flow's reports",
                 ["run", "total", "SRAMs", "internal", "switching", "leakage"], rows)


def main():
    if len(sys.argv) != 3:
        print("usage: integration_figures.py FLOW_DIR LEVEL", file=sys.stderr)
        return 2
    flow = Path(sys.argv[1])
    level = sys.argv[2]
    if level not in PREFIXES:
        print(f"integration_figures: FAIL: unknown level {level}", file=sys.stderr)
        return 1
    prefix = PREFIXES[level]

    # Read every group of figures, and keep going past a bad one to name them all
    sections = []
    failures = []
    bounds = clocks = None

    def run(title, make):
        try:
            sections.append(f"{title}\n{'-' * len(title)}\n\n{make()}")
        except Unreadable as error:
            failures.append(str(error))
            progress(f"FAIL: {error}")

    def read_bounds():
        nonlocal bounds
        bounds = boundary(flow, level)
        return "\n".join([insertion_table(bounds), reference_table(bounds, prefix)])

    def read_clocks():
        nonlocal clocks
        clocks = clock_reports(flow, level)
        return "\n".join([spread_table(clocks), offset_table(clocks)])

    def read_srams():
        if bounds is None or clocks is None:
            raise Unreadable("SRAM clock arrivals need both the boundary and the clock reports")
        return sram_table(bounds, clocks, prefix)

    def read_gated():
        if bounds is None:
            raise Unreadable("reset-gated outputs need the boundary reports")
        return gated_table(bounds, prefix)

    run("Clock insertion", read_bounds)
    run("Clock spread and early branch", read_clocks)
    run("SRAM clock arrivals", read_srams)
    run("Reset-gated outputs", read_gated)
    run("Port budgets as the views read them", lambda: budget_tables(liberty_logs(flow)))
    run("Pins on tracks", lambda: pin_table(flow))
    run("Drop with the bump grid shifted", lambda: drop_table(flow))
    run("Hold census", lambda: census_table(flow))
    run("Vt mix", lambda: vt_table(flow))
    run("Spare cells", lambda: spare_table(flow))
    run("Flat top", lambda: flat_table(flow, prefix))
    run("Power", lambda: power_table(flow))

    print(f".. figures of {level} from {flow}\n")
    print("\n".join(sections))
    if failures:
        progress(f"FAIL: {len(failures)} groups of figures unreadable in {flow}:")
        for failure in failures:
            progress(f"  {failure}")
        return 1
    progress(f"PASS: every figure read from {flow}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
