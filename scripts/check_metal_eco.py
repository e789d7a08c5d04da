#!/usr/bin/env python3
"""Metal-only ECO check: a revised layout against its base."""

import argparse
import re
import sys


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
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS") and words[-1] == ";":
                    current = words[0]
                    found[current] = []
                elif words[0] in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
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
    """Connections and routing of a net statement."""
    if "+" in words:
        first = words.index("+")
    else:
        first = len(words) - 1
    connections = []
    index = 2
    while index < first:
        if words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            raise SystemExit(f"metal_eco check: FAIL: unparsed connection in net {words[1]}")
    return sorted(connections), words[first:]


def wire_elements(routing):
    """The routing of a net as a set of elements, each a layer with its points, via or rectangle."""
    elements = set()
    current = []
    for word in routing + ["NEW"]:
        if word in ("ROUTED", "NEW", "FIXED", "COVER", ";", "+"):
            if current:
                elements.add(tuple(current))
            current = []
        else:
            current.append(word)
    return elements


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
            if line.strip():
                changed[line.split()[0]] = line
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

    # Pins, supply wiring and the header
    for section in ("PINS", "SPECIALNETS", "HEADER", "BLOCKAGES"):
        if base.get(section, []) != revised.get(section, []):
            failures.append(f"{section} differ")

    # Nets: only the changed ones may differ, and only on the allowed layers
    base_nets = by_name(base["NETS"])
    revised_nets = by_name(revised["NETS"])
    rerouted = 0
    touched_layers = set()
    for name in sorted(set(base_nets) | set(revised_nets)):
        before = base_nets.get(name)
        after = revised_nets.get(name)
        if before == after:
            continue
        if name not in changed:
            failures.append(f"net {name} changed but is not on the change list")
            continue
        rerouted += 1
        old_connections, old_routing = split_net(before) if before else ([], [])
        new_connections, new_routing = split_net(after) if after else ([], [])
        if old_routing == new_routing:
            continue
        before_elements = wire_elements(old_routing)
        after_elements = wire_elements(new_routing)
        layers = element_layers(before_elements ^ after_elements, vias)
        touched_layers |= layers
        outside = sorted(layers - allowed)
        if outside:
            failures.append(f"net {name} changes wiring on {', '.join(outside)}")
    for name in changed:
        if name not in revised_nets:
            failures.append(f"changed net {name} is not in the revised layout")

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
