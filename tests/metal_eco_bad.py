#!/usr/bin/env python3
"""Revised layout with one cell moved, one unrelated net rewired and one new wire beside a clock net."""

import argparse
import os
import re


def clock_wire(path, changed):
    """A straight M3 or M4 wire of a net with a non-default rule, with the rule's width and spacing.

    A wire one track beside it keeps the layer's own spacing but only half the rule's double spacing."""
    rules = {}
    section = None
    current, net_rule = None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["NONDEFAULTRULES"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "NONDEFAULTRULES" and words[:1] == ["-"]:
                rule = words[1]
            elif section == "NONDEFAULTRULES" and words[:2] == ["+", "LAYER"]:
                rules[(rule, words[2])] = (int(words[words.index("WIDTH") + 1]), int(words[words.index("SPACING") + 1]))
            elif section == "NETS" and words[:1] == ["-"]:
                current, net_rule = words[1], None
            if section == "NETS" and "NONDEFAULTRULE" in words:
                net_rule = words[words.index("NONDEFAULTRULE") + 1]
            if section != "NETS" or net_rule is None or not re.fullmatch(r"\w+", current) or current in changed:
                continue
            wire = words[2:] if words[:2] == ["+", "ROUTED"] else words[1:] if words[:1] == ["NEW"] else []
            if len(wire) == 9 and wire[0] in ("M3", "M4") and wire[1] == "(" and wire[4:6] == [")", "("] and wire[8] == ")":
                x1, y1 = int(wire[2]), int(wire[3])
                x2 = x1 if wire[6] == "*" else int(wire[6])
                y2 = y1 if wire[7] == "*" else int(wire[7])
                if abs(x2 - x1) + abs(y2 - y1) >= 1000:
                    return (current, net_rule, wire[0], x1, y1, x2, y2) + rules[(net_rule, wire[0])]
    raise SystemExit("metal_eco_bad: FAIL: found no straight M3 or M4 wire of a net with a non-default rule")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--changed-nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--names", required=True, help="file that gets the moved cell, the rewired net and the net beside a clock net")
    parser.add_argument("--move-only", action="store_true", help="move the cell and change no net")
    args = parser.parse_args()
    with open(args.changed_nets) as handle:
        changed = {line.split()[0] for line in handle if line.strip()}

    # Find a clock wire and the changed net to put beside it
    if not args.move_only:
        clock, rule, layer, x1, y1, x2, y2, width, spacing = clock_wire(args.revised, changed)
        offset = width + spacing // 2
        if y1 == y2:
            near_wire = f"( {x1} {y1 + offset} ) ( {x2} * )"
        else:
            near_wire = f"( {x1 + offset} {y1} ) ( * {y2} )"
        near_net = sorted(name for name in changed if re.fullmatch(r"\w+", name))[0]

    moved = None
    rewired = None
    placed = None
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

            # Give one changed net a wire one track beside the clock net
            if section == "NETS" and placed is None and not args.move_only and words[:2] == ["+", "ROUTED"] \
                    and current == near_net:
                output.write(line)
                line = f"      NEW {layer} {near_wire}\n"
                placed = near_net
                print(f"metal_eco_bad: net {near_net} has a {layer} wire {offset} units from the middle of net {clock}'s, "
                      f"which rule {rule} draws {width} wide and spaces {spacing}")
            output.write(line)
    output.close()
    os.replace(args.out + ".new", args.out)
    if moved is None or (not args.move_only and (rewired is None or placed is None)):
        raise SystemExit("metal_eco_bad: FAIL: found no cell to move, no net to rewire or no changed net to route")
    with open(args.names, "w") as handle:
        handle.write(f"{moved}\n{rewired or ''}\n")
        if placed:
            handle.write(f"{placed} {layer} {clock}\n")


if __name__ == "__main__":
    main()
