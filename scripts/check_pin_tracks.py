#!/usr/bin/env python3
"""Pins on a top's routing tracks"""

import argparse
import re
import sys
from collections import Counter

# Orientation of a pin shape, as odb's transform applies it
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}

SUPPLY_USES = {"POWER", "GROUND"}


class ReadError(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}es" if noun.endswith("s") else f"{number} {noun}s"


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def read_kit_tracks(path):
    tracks = {}
    pattern = re.compile(
        r"^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)\s*$"
    )
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = pattern.match(text)
            if not match:
                raise ReadError(f"{path}:{number}: unparsed line: {text}")
            layer = match.group(1)
            x_offset, x_pitch, y_offset, y_pitch = (float(value) for value in match.groups()[1:])
            entry = tracks.setdefault(layer, {"x": [], "y": []})
            entry["x"].append((x_offset, x_pitch))
            entry["y"].append((y_offset, y_pitch))
    if not tracks:
        raise ReadError(f"{path}: no make_tracks lines")
    return tracks


def read_tech_layers(path):
    layers = {}
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            start = re.match(r"^LAYER\s+(\S+)\s*$", text)
            if start and current is None:
                current = start.group(1)
                layers[current] = {}
                continue
            if current is None:
                continue
            if text == f"END {current}":
                current = None
                continue
            direction = re.match(r"^DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", text)
            if direction and "direction" not in layers[current]:
                layers[current]["direction"] = direction.group(1)
            width = re.match(r"^WIDTH\s+([0-9.]+)\s*;", text)
            if width and "width" not in layers[current]:
                layers[current]["width"] = float(width.group(1))
    routing = {name: entry for name, entry in layers.items() if "direction" in entry and "width" in entry}
    if not routing:
        raise ReadError(f"{path}: no routing layer with a direction and a width")
    return routing


def def_statements(handle, first):
    pending = first
    for line in handle:
        pending = (pending + " " + line.strip()).strip()
        if pending.endswith(";"):
            yield pending
            pending = ""
        elif pending.startswith("END PINS"):
            yield pending
            return
    if pending:
        raise ReadError(f"file ends inside a statement: {pending[:80]}")


def parse_def_pin(statement):
    tokens = statement.rstrip(";").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise ReadError(f"unparsed pin statement: {statement[:100]}")
    pin = {"name": tokens[1], "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ReadError(f"pin {pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword == "USE":
                pin["use"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] != "(" or tokens[index + 7] != ")":
                raise ReadError(f"pin {pin['name']}: unparsed LAYER shape")
            x0, y0 = int(tokens[index + 1]), int(tokens[index + 2])
            x1, y1 = int(tokens[index + 5]), int(tokens[index + 6])
            port["shapes"].append((layer, (x0, y0, x1, y1)))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None or tokens[index] != "(" or tokens[index + 3] != ")":
                raise ReadError(f"pin {pin['name']}: unparsed {keyword}")
            orientation = tokens[index + 4]
            if orientation not in ORIENTATIONS:
                raise ReadError(f"pin {pin['name']}: unknown orientation {orientation}")
            port["place"] = (int(tokens[index + 1]), int(tokens[index + 2]), orientation)
            index += 5
        else:
            raise ReadError(f"pin {pin['name']}: keyword {keyword} is not read by this check")
    return pin


def place_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise ReadError(f"pin {pin['name']}: a port has no placement")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    return shapes


def read_def(path):
    layout = {"dbu": None, "die": None, "tracks": [], "pins": []}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(points) != 4:
                    raise ReadError(f"die area is not a rectangle: {text}")
                layout["die"] = tuple(points)
            elif text.startswith("TRACKS "):
                fields = text.rstrip(";").split()
                if len(fields) < 9 or fields[3] != "DO" or fields[5] != "STEP" or fields[7] != "LAYER":
                    raise ReadError(f"unparsed TRACKS line: {text}")
                layout["tracks"].append((fields[8], fields[1].lower(), int(fields[2]), int(fields[6])))
            elif re.match(r"^PINS\s+\d+\s*;", text):
                declared = int(text.split()[1])
                for statement in def_statements(handle, ""):
                    if statement.startswith("END PINS"):
                        break
                    layout["pins"].append(parse_def_pin(statement))
                if len(layout["pins"]) != declared:
                    raise ReadError(f"PINS declares {declared} pins, {len(layout['pins'])} read")
                break
    if layout["dbu"] is None or layout["die"] is None:
        raise ReadError("no UNITS or DIEAREA before the PINS section")
    for pin in layout["pins"]:
        pin["shapes"] = place_shapes(pin)
    return layout


def read_lef(path):
    layout = {"dbu": 1000, "die": None, "tracks": [], "pins": []}
    origin = (0.0, 0.0)
    size = None
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.rstrip(";").split()
            if fields[0] == "DATABASE" and fields[1] == "MICRONS":
                layout["dbu"] = int(float(fields[2]))
            elif fields[0] == "ORIGIN" and section is None:
                origin = (float(fields[1]), float(fields[2]))
            elif fields[0] == "SIZE" and section is None:
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and section is None:
                pin = {"name": fields[1], "use": "SIGNAL", "ports": [], "shapes": []}
                section = "pin"
            elif fields[0] == "OBS" and section is None:
                section = "obs"
            elif section == "obs":
                if fields[0] == "END":
                    section = None
            elif section == "pin":
                if fields[0] == "END" and len(fields) == 2 and fields[1] == pin["name"]:
                    layout["pins"].append(pin)
                    section = None
                elif fields[0] == "USE":
                    pin["use"] = fields[1]
                elif fields[0] == "LAYER":
                    layer = fields[1]
                elif fields[0] == "RECT":
                    values = fields[3:] if fields[1] == "MASK" else fields[1:]
                    if layer is None or len(values) != 4:
                        raise ReadError(f"{path}:{number}: unparsed RECT: {text}")
                    dbu = layout["dbu"]
                    x0, y0, x1, y1 = (round((float(value) + origin[position % 2]) * dbu)
                                      for position, value in enumerate(values))
                    pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif fields[0] in ("POLYGON", "VIA"):
                    raise ReadError(f"{path}:{number}: {fields[0]} in pin {pin['name']} is not read by this check")
    if size is None:
        raise ReadError("no SIZE in the abstract")
    layout["die"] = (0, 0, round(size[0] * layout["dbu"]), round(size[1] * layout["dbu"]))
    return layout


def nearest_track(value, grids, dbu):
    # Work in doubled units so that a centre half a unit off the grid stays exact.
    best = None
    for offset, pitch in grids:
        offset_units = round(offset * dbu)
        pitch_units = round(pitch * dbu)
        steps = round((value - 2 * offset_units) / (2 * pitch_units))
        track = 2 * (offset_units + steps * pitch_units)
        if best is None or abs(value - track) < abs(value - best):
            best = track
    return best


def pin_edges(box, die):
    x0, y0, x1, y1 = box
    edges = []
    if x0 == die[0]:
        edges.append("west")
    if x1 == die[2]:
        edges.append("east")
    if y0 == die[1]:
        edges.append("south")
    if y1 == die[3]:
        edges.append("north")
    return edges


def check_layout(path, kit_tracks, tech_layers):
    print(f"pin tracks: reading {path}")
    layout = read_lef(path) if path.endswith(".lef") else read_def(path)
    dbu = layout["dbu"]
    die = layout["die"]
    print(f"pin tracks: die {microns(die[2] - die[0], dbu)} x {microns(die[3] - die[1], dbu)} um, "
          f"{len(layout['pins'])} pins in the file")
    misses = []

    # Check every signal pin shape
    counts = Counter()
    supply_pins = 0
    supply_shapes = 0
    signal_pins = 0
    signal_shapes = 0
    for pin in layout["pins"]:
        if pin["use"] in SUPPLY_USES:
            supply_pins += 1
            supply_shapes += len(pin["shapes"])
            continue
        if not pin["shapes"]:
            misses.append(f"FAIL: {pin['name']}: no shape")
            continue
        signal_pins += 1
        signal_shapes += len(pin["shapes"])
        for layer, box in pin["shapes"]:
            if layer not in kit_tracks or layer not in tech_layers:
                misses.append(f"FAIL: {pin['name']} {layer}: the kit gives no tracks or width for {layer}")
                continue
            horizontal = tech_layers[layer]["direction"] == "HORIZONTAL"
            edges = pin_edges(box, die)
            allowed = ("west", "east") if horizontal else ("south", "north")
            if len(edges) != 1 or edges[0] not in allowed:
                where = " and ".join(edges) if edges else "no die edge"
                misses.append(f"FAIL: {pin['name']} {layer}: {'horizontal' if horizontal else 'vertical'} layer "
                              f"on {where}, expected one of the {' or '.join(allowed)} edges")
                continue
            edge = edges[0]
            counts[(layer, edge)] += 1
            axis = "y" if horizontal else "x"
            low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
            origin = die[1] if horizontal else die[0]
            doubled_centre = low + high - 2 * origin
            track = nearest_track(doubled_centre, kit_tracks[layer][axis], dbu)
            if doubled_centre != track:
                offset = (doubled_centre - track) / 2
                if horizontal:
                    side = "above" if offset > 0 else "below"
                else:
                    side = "east of" if offset > 0 else "west of"
                misses.append(f"FAIL: {pin['name']} {layer} {edge}: {axis} centre {microns((low + high) / 2, dbu)} um "
                              f"is {microns(abs(offset), dbu)} um {side} the nearest track at "
                              f"{microns(track / 2 + origin, dbu)} um")
            width = high - low
            minimum = round(tech_layers[layer]["width"] * dbu)
            if width < minimum:
                misses.append(f"FAIL: {pin['name']} {layer} {edge}: {microns(width, dbu)} um wide, "
                              f"narrower than the {microns(minimum, dbu)} um wire")

    # Compare the block's own tracks on the pin layers with the kit's
    pin_layers = {layer for layer, _ in counts}
    for layer, axis, start, step in layout["tracks"]:
        if layer not in pin_layers:
            continue
        preferred = "y" if tech_layers[layer]["direction"] == "HORIZONTAL" else "x"
        if axis != preferred:
            continue
        origin = die[0] if axis == "x" else die[1]
        grids = kit_tracks[layer][axis]
        ok = any(round(pitch * dbu) == step and (start - origin - round(offset * dbu)) % step == 0
                 for offset, pitch in grids)
        state = "on the kit's grid" if ok else "OFF the kit's grid"
        print(f"pin tracks: block tracks {layer} {axis} from {microns(start, dbu)} step {microns(step, dbu)} um, "
              f"{state}")
        if not ok:
            misses.append(f"FAIL: block tracks {layer} {axis} from {microns(start, dbu)} step {microns(step, dbu)} um "
                          f"are off the kit's grid")

    if signal_pins == 0:
        misses.append("FAIL: no signal pin read")
    for layer, edge in sorted(counts):
        direction = tech_layers[layer]["direction"]
        axis = "y" if direction == "HORIZONTAL" else "x"
        grids = ", ".join(f"{offset:.3f} + {pitch:.3f} n" for offset, pitch in kit_tracks[layer][axis])
        print(f"pin tracks: {layer} {edge}: {counts[(layer, edge)]} shapes, kit tracks at {axis} = {grids} um, "
              f"wire {tech_layers[layer]['width']:.3f} um")
    if supply_pins:
        print(f"pin tracks: {supply_pins} supply pins ({supply_shapes} shapes) left out, "
              f"the top joins them through its power grid")
    for miss in misses:
        print(miss)
    print(f"pin tracks: {path}: {count(signal_pins, 'signal pin')}, {count(signal_shapes, 'shape')}, "
          f"{count(len(misses), 'miss')}")
    return signal_pins, len(misses)


def main():
    parser = argparse.ArgumentParser(description="Check that every signal pin lies on a top's routing track")
    parser.add_argument("--tracks", required=True, help="the kit's make_tracks file")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("layouts", nargs="+", help="DEF or LEF files")
    arguments = parser.parse_args()

    try:
        kit_tracks = read_kit_tracks(arguments.tracks)
        tech_layers = read_tech_layers(arguments.tech_lef)
    except (OSError, ReadError, ValueError) as error:
        print(f"pin tracks: FAIL: {error}")
        return 1
    print(f"pin tracks: kit tracks of {len(kit_tracks)} layers from {arguments.tracks}")

    total_pins = 0
    total_misses = 0
    for path in arguments.layouts:
        try:
            pins, misses = check_layout(path, kit_tracks, tech_layers)
        except (OSError, ReadError, ValueError, IndexError) as error:
            print(f"pin tracks: FAIL: {path}: cannot read: {error}")
            total_misses += 1
            continue
        total_pins += pins
        total_misses += misses

    verdict = "PASS" if total_misses == 0 else "FAIL"
    print(f"pin tracks: {verdict}: {count(len(arguments.layouts), 'file')}, {count(total_pins, 'signal pin')}, "
          f"{count(total_misses, 'miss')}")
    return 0 if total_misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
