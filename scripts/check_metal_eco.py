#!/usr/bin/env python3
"""Metal-only ECO check: a revised layout against its base."""

import argparse
import re
import sys


SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def say(message):
    print(f"metal_eco check: {message}", flush=True)


def sections(path):
    """Split a DEF into its sections, each a list of statements."""
    found = {}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in SECTIONS and words[-1] == ";":
                    current = words[0]
                    found[current] = []
                elif words[0] in ("VERSION", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
                    found.setdefault("HEADER", []).append(" ".join(words))
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                found[current].append(statement)
                statement = []
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in found:
            raise SystemExit(f"metal_eco check: FAIL: {path} has no {name} section")
    return found


def by_name(statements):
    table = {}
    for words in statements:
        if words[0] != "-":
            raise SystemExit(f"metal_eco check: FAIL: unparsed statement {' '.join(words[:6])}")
        table[words[1]] = words
    return table


def split_net(words):
    """Connections, properties and routing of a net statement."""
    routing_at = len(words) - 1
    for index in range(2, len(words) - 1):
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            routing_at = index
            break
    connections = []
    index = 2
    while index < routing_at and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    properties = words[index:routing_at]
    if any(word == "(" for word in properties):
        raise SystemExit(f"metal_eco check: FAIL: unparsed connection in net {words[1]}")
    return sorted(connections), properties, words[routing_at:-1]


def wire_elements(routing):
    """The routing of a net as a set of elements, each a layer with its points made absolute."""
    elements = set()
    current = []
    last = [None, None]
    index = 0
    while index <= len(routing):
        word = routing[index] if index < len(routing) else "NEW"
        if word == "NEW" or (word == "+" and routing[index + 1] in ("ROUTED", "FIXED", "COVER")):
            if current:
                elements.add(tuple(current))
            current = []
            last = [None, None]
            index += 1 if word == "NEW" else 2
            continue
        if word == "(" and current[-1:] != ["RECT"]:
            end = routing.index(")", index)
            point = routing[index + 1:end]
            for axis in (0, 1):
                if point[axis] == "*":
                    point[axis] = last[axis]
            last = point[:2]
            current.extend(["("] + point + [")"])
            index = end + 1
            continue
        current.append(word)
        index += 1
    return elements


def wire_length(elements):
    """Length of the paths among routing elements, in database units, by layer."""
    lengths = {}
    for element in elements:
        points = []
        index = 1
        while index < len(element):
            if element[index] == "RECT":
                break
            if element[index] == "(":
                points.append((int(element[index + 1]), int(element[index + 2])))
                index += element.index(")", index) - index + 1
            else:
                index += 1
        length = sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:]))
        lengths[element[0]] = lengths.get(element[0], 0) + length
    return lengths


def element_layers(elements, via_layers):
    """Metal and cut layers of a set of routing elements."""
    layers = set()
    for element in elements:
        layers.add(element[0])
        for word in element[1:]:
            if word in via_layers:
                layers.update(via_layers[word])
    return layers


def read_vias(tech_lef, def_sections):
    """Cut and metal layers of every via the tech LEF and the DEF define."""
    vias = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and words[:1] == ["LAYER"]:
                vias[name].add(words[1])
            elif name and words[:1] == ["END"]:
                name = None
    for words in def_sections.get("VIAS", []):
        if "LAYERS" in words:
            at = words.index("LAYERS")
            vias[words[1]] = set(words[at + 1:at + 4])
        else:
            vias[words[1]] = {words[i + 1] for i, word in enumerate(words) if word in ("RECT", "POLYGON")}
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--changed-nets", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", required=True, help="layers the change may touch, comma separated")
    args = parser.parse_args()
    allowed = set(args.layers.split(","))
    failures = []

    say(f"reading {args.base}")
    base = sections(args.base)
    say(f"reading {args.revised}")
    revised = sections(args.revised)
    vias = read_vias(args.tech_lef, base)
    vias.update(read_vias(args.tech_lef, revised))
    changed = {}
    with open(args.changed_nets) as handle:
        for line in handle:
            words = line.split()
            if words:
                changed[words[0]] = words[1] if len(words) > 1 else "changed"
    if not changed:
        raise SystemExit("metal_eco check: FAIL: the change list names no net")
    say(f"{len(changed)} nets named as changed")

    # Base layers: the same cells in the same places
    base_cells = by_name(base["COMPONENTS"])
    revised_cells = by_name(revised["COMPONENTS"])
    if not base_cells:
        raise SystemExit("metal_eco check: FAIL: the base has no cells")
    for name in sorted(set(base_cells) | set(revised_cells)):
        before = base_cells.get(name)
        after = revised_cells.get(name)
        if before is None:
            failures.append(f"cell {name} is added")
        elif after is None:
            failures.append(f"cell {name} is removed")
        elif before != after:
            failures.append(f"cell {name} differs: {' '.join(before[2:])} against {' '.join(after[2:])}")
    say(f"{len(base_cells)} cells compared")

    # Pins, supply wiring, rules and the header
    for section in ("PINS", "SPECIALNETS", "HEADER", "BLOCKAGES", "NONDEFAULTRULES"):
        if base.get(section, []) != revised.get(section, []):
            failures.append(f"{section} differ")
    base_vias = by_name(base.get("VIAS", []))
    for name, words in by_name(revised.get("VIAS", [])).items():
        if name in base_vias and base_vias[name] != words:
            failures.append(f"via {name} differs")
        elif name not in base_vias and vias[name] - allowed:
            failures.append(f"new via {name} is on {', '.join(sorted(vias[name] - allowed))}")
    for name in base_vias:
        if name not in by_name(revised.get("VIAS", [])):
            failures.append(f"via {name} is removed")

    # Nets: only the changed ones may differ, and only on the allowed layers
    base_nets = by_name(base["NETS"])
    revised_nets = by_name(revised["NETS"])
    rerouted = 0
    touched_layers = set()
    added_count = {}
    removed_count = {}
    added_length = {}
    removed_length = {}
    for name in sorted(set(base_nets) | set(revised_nets)):
        before = base_nets.get(name)
        after = revised_nets.get(name)
        if before == after:
            continue
        if name not in changed:
            failures.append(f"net {name} changed but is not on the change list")
            continue
        rerouted += 1
        old_connections, old_properties, old_routing = split_net(before) if before else ([], [], [])
        new_connections, new_properties, new_routing = split_net(after) if after else ([], [], [])
        before_elements = wire_elements(old_routing)
        after_elements = wire_elements(new_routing)
        added = after_elements - before_elements
        removed = before_elements - after_elements
        if changed[name] == "gained" and removed:
            failures.append(f"net {name} only gained pins but lost {len(removed)} base wiring elements")
        layers = element_layers(added | removed, vias)
        touched_layers |= layers
        outside = sorted(layers - allowed)
        if outside:
            failures.append(f"net {name} changes wiring on {', '.join(outside)}")
        for element in added:
            added_count[element[0]] = added_count.get(element[0], 0) + 1
        for element in removed:
            removed_count[element[0]] = removed_count.get(element[0], 0) + 1
        for layer, length in wire_length(added).items():
            added_length[layer] = added_length.get(layer, 0) + length
        for layer, length in wire_length(removed).items():
            removed_length[layer] = removed_length.get(layer, 0) + length
    for name in changed:
        if name not in revised_nets:
            failures.append(f"changed net {name} is not in the revised layout")

    # Report the change by layer
    units = [float(line.split()[3]) for line in base["HEADER"] if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        raise SystemExit("metal_eco check: FAIL: the base gives no distance units")
    units = units[0]
    for layer in sorted(set(added_count) | set(removed_count)):
        say(f"  {layer}: {added_count.get(layer, 0)} elements added, {removed_count.get(layer, 0)} removed, "
            f"{added_length.get(layer, 0) / units:.1f} um of wire added, {removed_length.get(layer, 0) / units:.1f} um removed")
    say(f"wire length: {sum(added_length.values()) / units:.1f} um added, {sum(removed_length.values()) / units:.1f} um removed, "
        f"{(sum(added_length.values()) - sum(removed_length.values())) / units:+.1f} um in all")
    say(f"{rerouted} nets changed, on layers {', '.join(sorted(touched_layers)) or 'none'}")
    for failure in failures[:50]:
        print(f"FAIL: {failure}")
    if failures:
        say(f"FAIL, {len(failures)} problems")
        sys.exit(1)
    say("PASS: the same cells in the same places, pins and supply wiring kept, "
        f"only the {rerouted} changed nets rerouted, on {', '.join(sorted(touched_layers))}")


if __name__ == "__main__":
    main()
