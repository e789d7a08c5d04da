#!/usr/bin/env python3
# Internal hold of the block, flat in the test top against alone

import argparse
import csv
import re
import sys
from pathlib import Path

LISTED = 20
MOVED = 10


def fail(message):
    print(f"flat_top_compare: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    if not Path(path).is_file():
        fail(f"no table {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} lists no internal hold end")
    ends = {}
    for row in rows:
        try:
            row["slack"] = float(row["slack"])
            for key in ("launch_early", "capture_late", "crpr"):
                row[key] = float(row[key])
        except (KeyError, ValueError):
            fail(f"{path}: unreadable row {row}")
        row["skew"] = row["capture_late"] - row["launch_early"] - row["crpr"]
        ends[row["endpoint"]] = row
    return rows, ends


def read_report(path):
    if not Path(path).is_file():
        fail(f"no report {path}")
    text = Path(path).read_text()
    figures = {}
    hold = re.search(r"^worst internal hold: (-?[\d.]+) ps at (\S+)", text, re.M)
    setup = re.search(r"^worst internal setup: (.*)$", text, re.M)
    if not hold or not setup:
        fail(f"{path} has no worst internal hold or setup line")
    figures["hold"] = float(hold.group(1))
    figures["hold_end"] = hold.group(2)
    figures["setup"] = setup.group(1)
    figures["clocks"] = re.findall(r"^(clk|hclk)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", text, re.M)
    if len(figures["clocks"]) != 2:
        fail(f"{path} has no clock arrival at both clock pins")
    return figures


def compare(arguments):
    alone_rows, alone = read_table(arguments.alone)
    top_rows, top = read_table(arguments.top)
    alone_figures = read_report(arguments.alone_report)
    top_figures = read_report(arguments.top_report)
    limit = arguments.limit

    lines = [f"Internal hold of {arguments.module} at {arguments.corner}, mode {arguments.mode}: flat in the test top against alone",
             f"alone: {arguments.alone_report}",
             f"flat:  {arguments.top_report}",
             "",
             "Clock at the block's first cells, ps      early     late   slew"]
    for label, figures in (("alone", alone_figures), ("flat", top_figures)):
        for clock, pin, early, late, slew in figures["clocks"]:
            lines.append(f"{label:6} {clock:5} {pin:32} {float(early):8.1f} {float(late):8.1f} {float(slew):6.1f}")
    lines.append("")
    difference = top_figures["hold"] - alone_figures["hold"]
    lines.append(f"worst internal hold alone: {alone_figures['hold']:.2f} ps at {alone_figures['hold_end']}")
    lines.append(f"worst internal hold flat: {top_figures['hold']:.2f} ps at {top_figures['hold_end']}")
    lines.append(f"difference flat - alone: {difference:+.2f} ps")
    lines.append(f"worst internal setup alone: {alone_figures['setup']}")
    lines.append(f"worst internal setup flat: {top_figures['setup']}")
    lines.append("")

    # Moves of the ends that both runs list
    common = [name for name in top if name in alone]
    only_top = [name for name in top if name not in alone and top[name]["slack"] < limit - 5]
    only_alone = [name for name in alone if name not in top and alone[name]["slack"] < limit - 5]
    if only_top or only_alone:
        lines.append(f"ends listed by one run only, more than 5 ps inside the {limit} ps window: "
                     f"flat {len(only_top)}, alone {len(only_alone)}")
    moves = sorted(common, key=lambda name: top[name]["slack"] - alone[name]["slack"])
    lines.append(f"{len(common)} ends within {limit} ps in both runs; by class and clocks, "
                 "the least and most move flat - alone, ps")
    groups = {}
    for name in common:
        key = (top[name]["class"], f"{top[name]['launch_clock']}>{top[name]['capture_clock']}")
        groups.setdefault(key, []).append(top[name]["slack"] - alone[name]["slack"])
    lines.append(f"{'class':12} {'clocks':11} {'ends':>6} {'least':>8} {'most':>8}")
    for key in sorted(groups):
        values = groups[key]
        lines.append(f"{key[0]:12} {key[1]:11} {len(values):6d} {max(values):+8.2f} {min(values):+8.2f}")
    lines.append("")

    lines.append(f"The {MOVED} ends that lost most, ps")
    lines.append(f"{'alone':>7} {'flat':>7} {'move':>7} {'skew':>6} {'skew':>6}  class       clocks     endpoint")
    lines.append(f"{'':>7} {'':>7} {'':>7} {'alone':>6} {'flat':>6}")
    for name in moves[:MOVED]:
        a, t = alone[name], top[name]
        lines.append(f"{a['slack']:7.2f} {t['slack']:7.2f} {t['slack'] - a['slack']:+7.2f} {a['skew']:6.1f} "
                     f"{t['skew']:6.1f}  {t['class']:11} {t['launch_clock']}>{t['capture_clock']:5} {name}")
    lines.append("")

    lines.append(f"The {LISTED} worst ends after the worst, flat, with the skew they sit across, ps")
    lines.append(f"{'':3} {'flat':>7} {'alone':>7} {'launch':>8} {'capture':>8} {'crpr':>6} {'skew':>6}  "
                 "class       clocks     endpoint")
    counts = {}
    for rank, row in enumerate(top_rows[1:LISTED + 1], 2):
        name = row["endpoint"]
        before = f"{alone[name]['slack']:7.2f}" if name in alone else f"{'-':>7}"
        lines.append(f"{rank:3d} {row['slack']:7.2f} {before} {row['launch_early']:8.1f} {row['capture_late']:8.1f} "
                     f"{row['crpr']:6.1f} {row['skew']:6.1f}  {row['class']:11} "
                     f"{row['launch_clock']}>{row['capture_clock']:5} {name}")
        counts[row["class"]] = counts.get(row["class"], 0) + 1
    lines.append("by class: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    lines.append("")
    verdict = "negative" if top_figures["hold"] < 0 else "met"
    lines.append(f"verdict: internal hold flat in the top is {verdict} ({top_figures['hold']:.2f} ps)")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"flat_top_compare: {arguments.mode} {arguments.corner}: worst internal hold alone "
          f"{alone_figures['hold']:.2f} ps, flat {top_figures['hold']:.2f} ps ({difference:+.2f}), "
          f"{verdict}; wrote {arguments.out}")


def verdict(arguments):
    negative = 0
    for path in arguments.reports:
        if not Path(path).is_file():
            fail(f"no summary {path}")
        text = Path(path).read_text()
        found = re.search(r"^verdict: internal hold flat in the top is (met|negative) \((-?[\d.]+) ps\)", text, re.M)
        flat = re.search(r"^worst internal hold flat: (.*)$", text, re.M)
        alone = re.search(r"^worst internal hold alone: (-?[\d.]+) ps", text, re.M)
        if not found or not flat or not alone:
            fail(f"{path} has no verdict")
        print(f"flat_top: {Path(path).stem}: alone {alone.group(1)} ps, flat {flat.group(1)}")
        if found.group(1) == "negative":
            negative += 1
    if negative:
        print(f"flat_top: FAIL: internal hold is negative flat in the top in {negative} of {len(arguments.reports)} runs")
        sys.exit(1)
    print(f"flat_top: PASS: internal hold met flat in the top in {len(arguments.reports)} runs")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("compare")
    one.add_argument("--module", default="lka")
    one.add_argument("--mode", required=True)
    one.add_argument("--corner", required=True)
    one.add_argument("--alone", required=True)
    one.add_argument("--alone-report", required=True)
    one.add_argument("--top", required=True)
    one.add_argument("--top-report", required=True)
    one.add_argument("--limit", type=float, default=40.0)
    one.add_argument("--out", required=True)
    every = commands.add_parser("verdict")
    every.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "compare":
        compare(arguments)
    else:
        verdict(arguments)


if __name__ == "__main__":
    main()
