#!/usr/bin/env python3
"""Scratch layout of a metal-only ECO."""

import argparse
import re
import sys

ROUTING_START = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


def say(message):
    print(f"metal_eco scratch: {message}", flush=True)


def fail(message):
    raise SystemExit(f"metal_eco scratch: FAIL: {message}")


def layer_widths(tech_lef):
    """Default wire width of each routing layer, in LEF microns."""
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer, routing = words[1], False
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
                widths.setdefault(layer, float(words[1]))
            elif layer and words[:2] == ["END", layer]:
                layer = None
    return widths


def statements(lines):
    """Group the lines of a DEF section into statements, each ending with a semicolon."""
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(current)
            current = []
    if current:
        fail("a statement of the NETS section has no end")


def split_statement(text):
    """Name, connections, properties and routing words of a net statement."""
    match = ROUTING_START.search(text)
    head = text[:match.start()] if match else text.rstrip().rstrip(";")
    routing = text[match.start():].split() if match else []
    words = head.split()
    if words[:1] != ["-"]:
        fail(f"unparsed net statement {' '.join(words[:4])}")
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        if words[index + 3] != ")":
            fail(f"unparsed connection in net {name}")
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    properties = words[index:]
    if routing:
        if routing[-1] != ";":
            fail(f"net {name} does not end its routing")
        routing = routing[:-1]
    return name, connections, properties, routing


def net_rule(name, properties):
    """The non-default rule of a net, after checking that only known properties are set."""
    rule = None
    index = 0
    while index < len(properties):
        if properties[index] != "+" or index + 2 >= len(properties):
            fail(f"unparsed property in net {name}: {' '.join(properties)}")
        key, value = properties[index + 1], properties[index + 2]
        if key == "NONDEFAULTRULE":
            rule = value
        elif key != "USE":
            fail(f"net {name} has property {key}, which the scratch layout does not carry")
        index += 3
    return rule


def elements(name, routing):
    """Split routing words into elements, each starting at ROUTED or NEW."""
    found = []
    current = None
    index = 0
    while index < len(routing):
        word = routing[index]
        if word == "+" and routing[index + 1] in ("ROUTED", "FIXED", "COVER"):
            current = []
            found.append(current)
            index += 2
            continue
        if word == "NEW":
            current = []
            found.append(current)
            index += 1
            continue
        if current is None:
            fail(f"unparsed routing in net {name}")
        current.append(word)
        index += 1
    return found


def special_wiring(name, routing, rule, widths, rule_widths, units):
    """Regular wiring of a net written as special wiring with the same shapes."""
    paths = []
    rects = []
    for element in elements(name, routing):
        layer = element[0]
        index = 1
        width_layer_rule = rule
        if index < len(element) and element[index] == "TAPER":
            width_layer_rule = None
            index += 1
        elif index < len(element) and element[index] == "TAPERRULE":
            width_layer_rule = element[index + 1]
            index += 2
        if width_layer_rule:
            width = rule_widths[width_layer_rule][layer]
        else:
            width = round(widths[layer] * units)
        points = []
        via = None
        while index < len(element):
            word = element[index]
            if word == "(":
                end = element.index(")", index)
                values = element[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                if via is not None or len(values) not in (2, 3):
                    fail(f"unparsed point in net {name}: {' '.join(element)}")
                points.append((x, y, extension))
                index = end + 1
            elif word == "RECT":
                if len(points) != 1 or element[index + 1] != "(" or element[index + 6] != ")":
                    fail(f"unparsed patch in net {name}: {' '.join(element)}")
                x, y, _ = points[0]
                left, bottom, right, top = (int(value) for value in element[index + 2:index + 6])
                rects.append(f"+ RECT {layer} ( {x + left} {y + bottom} ) ( {x + right} {y + top} )")
                points = []
                index += 7
            elif word in ("MASK", "VIRTUAL", "STYLE"):
                fail(f"net {name} uses {word}, which the scratch layout does not carry")
            elif via is None and points:
                via = word
                index += 1
            else:
                fail(f"unparsed routing in net {name}: {' '.join(element)}")
        half = width // 2
        for first, second in zip(points, points[1:]):
            begin = half if first[2] is None else first[2]
            end = half if second[2] is None else second[2]
            paths.append(f"{layer} {width} ( {first[0]} {first[1]} {begin} ) ( {second[0]} {second[1]} {end} )")
        if via:
            x, y, _ = points[-1]
            paths.append(f"{layer} 0 ( {x} {y} ) {via}")
    text = []
    for number, path in enumerate(paths):
        text.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {path}\n")
    for rect in rects:
        text.append(f"      + ROUTED {rect}\n")
    return "".join(text)


def connection_text(connections):
    return " ".join(f"( {instance} {pin} )" for instance, pin in connections)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="base DEF with the new connections")
    parser.add_argument("--changed-nets", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the plan
    kinds = {}
    with open(args.changed_nets) as handle:
        for line in handle:
            words = line.split()
            if words:
                if len(words) < 2 or words[1] not in ("new", "lost", "gained"):
                    fail(f"unparsed line in {args.changed_nets}: {line.strip()}")
                kinds[words[0]] = words[1]
    branches = {}
    with open(args.branches) as handle:
        for line in handle:
            words = line.split()
            if words:
                if len(words) != 5 or kinds.get(words[0]) != "gained":
                    fail(f"unparsed branch in {args.branches}: {line.strip()}")
                branches.setdefault(words[0], []).extend([(words[1], words[2]), (words[3], words[4])])
    routed = {name for name, kind in kinds.items() if kind != "gained"}
    if set(branches) != set(kinds) - routed:
        fail(f"{args.branches} does not give a branch for each gained net")
    say(f"{len(routed)} nets routed whole, branches to {len(branches)} gained nets")
    widths = layer_widths(args.tech_lef)

    # Copy the header, cells, pins and blockages, and read the rules and units on the way
    say(f"reading {args.patched}")
    output = open(args.out, "w")
    handle = open(args.patched)
    units = None
    rule_widths = {}
    rule = None
    for line in handle:
        words = line.split()
        if words[:1] == ["SPECIALNETS"]:
            break
        output.write(line)
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["-"] and rule is not None:
            rule = words[1]
            rule_widths[rule] = {}
        elif words[:1] == ["NONDEFAULTRULES"]:
            rule = ""
        elif words[:2] == ["END", "NONDEFAULTRULES"]:
            rule = None
        elif rule and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rule_widths[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    else:
        fail(f"{args.patched} has no SPECIALNETS section")
    if units is None:
        fail(f"{args.patched} gives no distance units")

    # Keep the supply nets as they are
    supply = []
    for line in handle:
        if line.split()[:2] == ["END", "SPECIALNETS"]:
            break
        supply.append(line)
    supply_count = sum(1 for text in statements(supply))
    line = next(handle)
    if line.split()[:1] != ["NETS"]:
        fail(f"{args.patched} has no NETS section after SPECIALNETS")

    # Hold every net that is not routed, with its wires as special wiring
    held = []
    regular = []
    seen = set()
    net_lines = []
    for line in handle:
        if line.split()[:2] == ["END", "NETS"]:
            break
        net_lines.append(line)
    rest = [line for line in handle if line.strip()]
    if rest != ["END DESIGN\n"]:
        fail(f"{args.patched} has more after its NETS section than END DESIGN")
    for text in statements(net_lines):
        name, connections, properties, routing = split_statement(text)
        seen.add(name)
        rule = net_rule(name, properties)
        rule_text = f" + NONDEFAULTRULE {rule}" if rule else ""
        use = properties[properties.index("USE") + 1] if "USE" in properties else "SIGNAL"
        if name in routed:
            regular.append(f"    - {name} {connection_text(connections)} + USE {use}{rule_text} ;\n")
            continue
        wiring = special_wiring(name, routing, rule, widths, rule_widths, units) if routing else ""
        if name in branches:
            connections = [pin for pin in connections if pin not in branches[name]]
        held.append(f"    - {name} {connection_text(connections)} + USE {use}\n{wiring}      ;\n")
        if name in branches:
            pins = sorted(set(branches[name]))
            regular.append(f"    - {name} {connection_text(pins)} + USE {use}{rule_text} ;\n")
    missing = sorted(set(kinds) - seen)
    if missing:
        fail(f"changed nets missing from {args.patched}: {' '.join(missing)}")

    # Write the nets
    output.write(f"SPECIALNETS {supply_count + len(held)} ;\n")
    output.writelines(supply)
    output.writelines(held)
    output.write("END SPECIALNETS\n")
    output.write(f"NETS {len(regular)} ;\n")
    output.writelines(regular)
    output.write("END NETS\nEND DESIGN\n")
    output.close()
    say(f"wrote {args.out}: {len(held)} nets held as special wiring, {len(regular)} nets to route")


if __name__ == "__main__":
    main()
