#!/usr/bin/env python3
"""Revised layout with one cell moved and one unrelated net rewired."""

import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--changed-nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--names", required=True, help="file that gets the moved cell and the rewired net")
    parser.add_argument("--move-only", action="store_true", help="move the cell and rewire no net")
    args = parser.parse_args()
    with open(args.changed_nets) as handle:
        changed = {line.split()[0] for line in handle if line.strip()}

    moved = None
    rewired = None
    section = None
    output = open(args.out + ".new", "w")
    with open(args.revised) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None

            # Move one logic cell by one site
            if section == "COMPONENTS" and moved is None and words[:1] == ["-"] \
                    and not re.match(r"(spare_|FILLER|TAPCELL)", words[1]) and "PLACED" in words:
                at = words.index("PLACED")
                words[at + 2] = str(int(words[at + 2]) + 54)
                line = "    " + " ".join(words) + "\n"
                moved = words[1]
                print(f"metal_eco_bad: moved cell {moved} by one site")

            # Give one unchanged net an extra wire on M3
            if section == "NETS" and words[:1] == ["-"]:
                current = words[1]
            if section == "NETS" and rewired is None and not args.move_only and words[:2] == ["+", "ROUTED"] \
                    and current not in changed and words[3] == "(":
                x, y = int(words[4]), int(words[5])
                output.write(line)
                line = f"      NEW M3 ( {x} {y} ) ( * {y + 270} )\n"
                rewired = current
                print(f"metal_eco_bad: rewired net {rewired} with an extra M3 wire")
            output.write(line)
    output.close()
    os.replace(args.out + ".new", args.out)
    if moved is None or (rewired is None and not args.move_only):
        raise SystemExit("metal_eco_bad: FAIL: found no cell to move or no net to rewire")
    with open(args.names, "w") as handle:
        handle.write(f"{moved}\n{rewired or ''}\n")


if __name__ == "__main__":
    main()
