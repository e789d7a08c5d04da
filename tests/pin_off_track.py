#!/usr/bin/env python3
"""Pins moved off their tracks"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with some pins moved along their edge")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--move", nargs=3, action="append", required=True, metavar=("PIN", "AXIS", "MICRONS"))
    arguments = parser.parse_args()

    moves = {name: (axis, float(shift)) for name, axis, shift in arguments.move}
    moved = set()
    dbu = None
    in_pins = False
    current = None
    placement = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")
    print(f"pin_off_track: reading {arguments.source}")
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(text.split()[3])
            elif re.match(r"^PINS \d+", text):
                in_pins = True
            elif text.startswith("END PINS"):
                in_pins = False
            elif in_pins and text.startswith("- "):
                current = text.split()[1]
            if in_pins and current in moves and current not in moved:
                match = placement.match(line.rstrip("\n"))
                if match:
                    axis, shift = moves[current]
                    x, y = int(match.group(2)), int(match.group(3))
                    step = round(shift * dbu)
                    if axis == "x":
                        x += step
                    else:
                        y += step
                    line = f"{match.group(1)}{x} {y}{match.group(4)}\n"
                    moved.add(current)
                    print(f"pin_off_track: moved {current} by {shift:.3f} um in {axis}")
            target.write(line)

    missing = sorted(set(moves) - moved)
    if missing:
        print(f"pin_off_track: FAIL: no placement found for {' '.join(missing)}")
        return 1
    print(f"pin_off_track: wrote {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
