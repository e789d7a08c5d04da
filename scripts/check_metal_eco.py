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


def read_layers(tech_lef, units):
    """Default width and spacing of each routing layer, in database units.

    A layer with a spacing table alone takes its first entry, the spacing of the narrowest wires."""
    layers = {}
    layer = None
    table = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if layer and found.get("routing") and words[:1] == ["SPACINGTABLE"]:
                table = []
            if table is not None:
                table.extend(words)
                if ";" in words:
                    at = table.index("WIDTH") if "WIDTH" in table else None
                    if at is None or at + 2 >= len(table):
                        raise SystemExit(f"metal_eco check: FAIL: unparsed spacing table of {layer}")
                    found.setdefault("table", round(float(table[at + 2]) * units))
                    table = None
            elif len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer = words[1]
                found = {}
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                found["routing"] = True
            elif layer and len(words) == 3 and words[0] in ("WIDTH", "SPACING") and words[2] == ";":
                found.setdefault(words[0], round(float(words[1]) * units))
            elif layer and words[:2] == ["END", layer]:
                if found.get("routing"):
                    layers[layer] = (found.get("WIDTH"), found.get("SPACING", found.get("table")))
                layer = None
    if not layers:
        raise SystemExit(f"metal_eco check: FAIL: {tech_lef} has no routing layers")
    return layers


def read_via_shapes(tech_lef, def_sections, units):
    """Shapes of every via of the tech LEF and the DEF, by layer, about the via's origin."""
    shapes = {}
    name = None
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "VIA" and words[-1] != ";":
                name = words[1]
                shapes[name] = []
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and words[:1] == ["RECT"]:
                if len(words) != 6 or words[5] != ";":
                    raise SystemExit(f"metal_eco check: FAIL: unparsed shape of via {name}: {line.strip()}")
                box = [round(float(value) * units) for value in words[1:5]]
                shapes[name].append((layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))
            elif name and words[:1] == ["END"]:
                name = None
            elif name and words and words[0] not in ("RESISTANCE", "PROPERTY"):
                raise SystemExit(f"metal_eco check: FAIL: unparsed line of via {name}: {line.strip()}")
    for words in def_sections.get("VIAS", []):
        name = words[1]
        shapes[name] = []
        fields = {}
        index = 2
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                raise SystemExit(f"metal_eco check: FAIL: unparsed via {name}: {' '.join(words)}")
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            values = [word for word in words[index + 2:end] if word not in ("(", ")")]
            if key == "RECT":
                box = [int(value) for value in values[1:5]]
                shapes[name].append((values[0], min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                fields[key] = values
            else:
                raise SystemExit(f"metal_eco check: FAIL: via {name} uses {key}, which the check does not read")
            index = end
        if "VIARULE" in fields:
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0"] * 4)]
            half_x = (columns * cut_width + (columns - 1) * space_x) / 2
            half_y = (rows * cut_height + (rows - 1) * space_y) / 2
            bottom, _, top = fields["LAYERS"]
            for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, (bottom_x, bottom_y), offsets[0:2]),
                                                                 (top, (top_x, top_y), offsets[2:4])):
                x = origin_x + shift_x
                y = origin_y + shift_y
                shapes[name].append((layer, x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y))
    return shapes


def read_rules(def_sections, layers):
    """Width, spacing and wire extension of each non-default rule, by layer."""
    rules = {}
    for words in def_sections["NONDEFAULTRULES"]:
        if words[0] != "-" or words[-1] != ";":
            raise SystemExit(f"metal_eco check: FAIL: unparsed rule {' '.join(words[:6])}")
        name = words[1]
        rules[name] = {}
        index = 2
        while words[index] != ";":
            if words[index] != "+":
                raise SystemExit(f"metal_eco check: FAIL: unparsed rule {name} at {' '.join(words[index:index + 6])}")
            key = words[index + 1]
            end = index + 2
            while words[end] not in ("+", ";"):
                end += 1
            values = words[index + 2:end]
            if key == "LAYER":
                layer = values[0]
                settings = dict(zip(values[1::2], values[2::2]))
                if len(values) % 2 != 1 or "WIDTH" not in settings or set(settings) - {"WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"}:
                    raise SystemExit(f"metal_eco check: FAIL: unparsed layer of rule {name}: {' '.join(values)}")
                default_spacing = layers.get(layer, (None, None))[1]
                width = int(settings["WIDTH"])
                spacing = int(settings["SPACING"]) if "SPACING" in settings else default_spacing
                if spacing is None:
                    raise SystemExit(f"metal_eco check: FAIL: rule {name} gives no spacing for {layer}, nor does the LEF")
                extension = int(settings["WIREEXT"]) if "WIREEXT" in settings else None
                rules[name][layer] = (width, spacing, extension)
            elif key not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                raise SystemExit(f"metal_eco check: FAIL: rule {name} uses {key}, which the check does not read")
            index = end
    return rules


def net_rule(words):
    """The non-default rule that a net statement names, if any."""
    _, properties, _ = split_net(words)
    rule = None
    index = 0
    while index < len(properties):
        if properties[index] != "+" or index + 2 > len(properties):
            raise SystemExit(f"metal_eco check: FAIL: unparsed property of net {words[1]}: {' '.join(properties)}")
        if properties[index + 1] == "NONDEFAULTRULE":
            rule = properties[index + 2]
        index += 3
    return rule


def element_shapes(net, element, rule, layers, rules, vias):
    """Metal shapes of one routing element, each with the width rule it was drawn to.

    A shape is (layer, left, bottom, right, top, rule), where rule is None for a TAPER element,
    which the DEF draws to the layer's default."""
    layer = element[0]
    index = 1
    if element[index:index + 1] == ("TAPER",):
        rule = None
        index += 1
    elif element[index:index + 1] == ("TAPERRULE",):
        rule = element[index + 1]
        index += 2
        if rule not in rules:
            raise SystemExit(f"metal_eco check: FAIL: net {net} tapers to rule {rule}, which the base does not define")
    shapes = []
    points = []

    def draw(layer, points):
        width, _ = layers.get(layer, (None, None))
        extension = None
        if rule and layer in rules[rule]:
            width, _, extension = rules[rule][layer]
        if width is None:
            raise SystemExit(f"metal_eco check: FAIL: net {net} has wire on {layer}, whose width the LEF and the rule do not give")
        half = width / 2
        if extension is None:
            extension = half
        for (x1, y1, end1), (x2, y2, end2) in zip(points, points[1:]):
            end1 = extension if end1 is None else end1
            end2 = extension if end2 is None else end2
            if y1 == y2:
                low, high = (x1 - end1, x2 + end2) if x1 <= x2 else (x2 - end2, x1 + end1)
                shapes.append((layer, low, y1 - half, high, y1 + half, rule))
            elif x1 == x2:
                low, high = (y1 - end1, y2 + end2) if y1 <= y2 else (y2 - end2, y1 + end1)
                shapes.append((layer, x1 - half, low, x1 + half, high, rule))
            else:
                raise SystemExit(f"metal_eco check: FAIL: net {net} has a diagonal wire: {' '.join(element)}")

    while index < len(element):
        word = element[index]
        if word == "(":
            end = element.index(")", index)
            values = element[index + 1:end]
            if len(values) not in (2, 3):
                raise SystemExit(f"metal_eco check: FAIL: unparsed point of net {net}: {' '.join(element)}")
            points.append((int(values[0]), int(values[1]), int(values[2]) if len(values) == 3 else None))
            index = end + 1
        elif word == "RECT":
            if not points or element[index + 1] != "(" or element[index + 6] != ")":
                raise SystemExit(f"metal_eco check: FAIL: unparsed patch of net {net}: {' '.join(element)}")
            x, y, _ = points[-1]
            left, bottom, right, top = (int(value) for value in element[index + 2:index + 6])
            shapes.append((layer, x + left, y + bottom, x + right, y + top, rule))
            index += 7
        elif word in vias and points:
            draw(layer, points)
            x, y, _ = points[-1]
            others = [shape[0] for shape in vias[word] if shape[0] in layers and shape[0] != layer]
            for via_layer, left, bottom, right, top in vias[word]:
                if via_layer in layers:
                    shapes.append((via_layer, x + left, y + bottom, x + right, y + top, rule))
            layer = others[0] if others else layer
            points = [(x, y, None)]
            index += 1
        else:
            raise SystemExit(f"metal_eco check: FAIL: unparsed routing of net {net} at {word}: {' '.join(element)}")
    if len(points) == 1 and element[-1] not in vias and "RECT" not in element:
        raise SystemExit(f"metal_eco check: FAIL: net {net} has a point with no wire, via or patch: {' '.join(element)}")
    draw(layer, points)
    return shapes


def gap(first, second):
    """Distance between the edges of two boxes, 0 where they touch or overlap."""
    dx = max(0, first[1] - second[3], second[1] - first[3])
    dy = max(0, first[2] - second[4], second[2] - first[4])
    return (dx * dx + dy * dy) ** 0.5


def check_rule_spacing(base, revised, additions, changed, layers, vias, units, failures):
    """New wire of the changed nets against the shapes of every net with a non-default rule."""
    if "NONDEFAULTRULES" not in base:
        raise SystemExit("metal_eco check: FAIL: the base has no NONDEFAULTRULES section, so the spacing of "
                         "the clock nets' rules can't be checked")
    rules = read_rules(base, layers)
    base_nets = by_name(base["NETS"])
    revised_nets = by_name(revised["NETS"])
    ruled = {}
    for name, words in base_nets.items():
        rule = net_rule(words)
        if rule is None:
            continue
        if rule not in rules:
            raise SystemExit(f"metal_eco check: FAIL: net {name} names rule {rule}, which the base does not define")
        ruled[name] = rule
    if not ruled:
        raise SystemExit("metal_eco check: FAIL: no net of the base has a non-default rule")
    for name in changed:
        for nets in (base_nets, revised_nets):
            if name in nets and net_rule(nets[name]) is not None:
                failures.append(f"changed net {name} has rule {net_rule(nets[name])}, whose spacing to other nets "
                                "this check does not cover")

    # Spacing that a shape of a ruled net asks for
    def needed(shape):
        rule = shape[5]
        if rule and shape[0] in rules[rule]:
            return rules[rule][shape[0]][1]
        spacing = layers.get(shape[0], (None, None))[1]
        if spacing is None:
            raise SystemExit(f"metal_eco check: FAIL: neither rule {rule} nor the LEF gives a spacing for {shape[0]}")
        return spacing

    # Index the shapes of the ruled nets by layer and tile
    tile = 2 * units
    index = {}
    ruled_count = {}
    tapered_count = {}
    reach = {}
    for name, rule in ruled.items():
        if name not in revised_nets:
            continue
        for element in wire_elements(split_net(revised_nets[name])[2]):
            for shape in element_shapes(name, element, rule, layers, rules, vias):
                counts = ruled_count if shape[5] else tapered_count
                counts[shape[0]] = counts.get(shape[0], 0) + 1
                reach[shape[0]] = max(reach.get(shape[0], 0), needed(shape))
                for column in range(int(shape[1] // tile), int(shape[3] // tile) + 1):
                    for row in range(int(shape[2] // tile), int(shape[4] // tile) + 1):
                        index.setdefault((shape[0], column, row), []).append((name, shape))

    # Measure each new shape against the ruled shapes within reach, and within 2 um for the nearest
    view = 2 * units
    new_count = {}
    near = {}
    nearest = {}
    for name, elements in sorted(additions.items()):
        for element in elements:
            for shape in element_shapes(name, element, None, layers, rules, vias):
                layer = shape[0]
                new_count[layer] = new_count.get(layer, 0) + 1
                if layer not in reach:
                    continue
                neighbours = set()
                radius = max(reach[layer], view)
                for column in range(int((shape[1] - radius) // tile), int((shape[3] + radius) // tile) + 1):
                    for row in range(int((shape[2] - radius) // tile), int((shape[4] + radius) // tile) + 1):
                        neighbours.update(index.get((layer, column, row), []))
                for other, other_shape in neighbours:
                    if other == name:
                        continue
                    distance = gap(shape, other_shape)
                    rule_distance = needed(other_shape)
                    if other_shape[5] and distance <= view and (layer not in nearest or distance < nearest[layer][0]):
                        nearest[layer] = (distance, rule_distance, name, other, shape)
                    if distance < rule_distance:
                        key = (name, other, shape[:5])
                        if key not in near or distance < near[key][0]:
                            near[key] = (distance, rule_distance, other_shape[5])

    # Report
    for layer in sorted(new_count):
        rule_text = ", ".join(f"{rule} {rules[rule][layer][1] / units:.3f} um" for rule in sorted(set(ruled.values()))
                              if layer in rules[rule])
        found = (f"{ruled_count.get(layer, 0)} drawn to their rule ({rule_text or 'none on this layer'}) "
                 f"and {tapered_count.get(layer, 0)} tapered to the default")
        if layer in nearest:
            distance, rule_distance, name, other, shape = nearest[layer]
            found += (f", nearest to a rule shape: net {name} at ({shape[1] / units:.3f} {shape[2] / units:.3f}), "
                      f"{distance / units:.3f} um from net {other}")
        else:
            found += f", no rule shape within {view / units:.3f} um"
        say(f"clock spacing: {layer}: {new_count[layer]} new shapes against {found}")
    for (name, other, shape), (distance, rule_distance, rule) in sorted(near.items()):
        layer, left, bottom, right, top = shape
        asked = f"rule {rule}" if rule else f"the {layer} default, as that wire is tapered"
        failures.append(f"clock spacing: net {name} {layer} ({left / units:.3f} {bottom / units:.3f}) "
                        f"({right / units:.3f} {top / units:.3f}) is {distance / units:.3f} um from net {other}, "
                        f"under the {rule_distance / units:.3f} um of {asked}")
    say(f"clock spacing: {sum(new_count.values())} new shapes of {len(additions)} changed nets against "
        f"{sum(ruled_count.values()) + sum(tapered_count.values())} shapes of {len(ruled)} nets with a non-default rule, "
        f"{len(near)} too near")
    if not new_count or not ruled_count:
        failures.append("clock spacing: no new shape or no shape of a ruled net was measured")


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
    additions = {}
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
        additions[name] = added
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

    # New wire against the spacing rules of the clock nets
    routing_layers = read_layers(args.tech_lef, units)
    via_shapes = read_via_shapes(args.tech_lef, revised, units)
    check_rule_spacing(base, revised, additions, changed, routing_layers, via_shapes, units, failures)
    for failure in failures[:50]:
        print(f"FAIL: {failure}")
    if failures:
        say(f"FAIL, {len(failures)} problems")
        sys.exit(1)
    say("PASS: the same cells in the same places, pins and supply wiring kept, "
        f"only the {rerouted} changed nets rerouted, on {', '.join(sorted(touched_layers))}, "
        "with the spacing of the clock nets' rules")


if __name__ == "__main__":
    main()
