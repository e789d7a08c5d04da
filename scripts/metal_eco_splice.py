#!/usr/bin/env python3
"""Revised layout of a metal-only ECO."""

import argparse
import re

ROUTING_START = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


def say(message):
    print(f"metal_eco splice: {message}", flush=True)


def fail(message):
    raise SystemExit(f"metal_eco splice: FAIL: {message}")


def section_statements(path, section):
    """Statements of one section of a DEF, by name, as text."""
    found = {}
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = words[:1] == [section]
                continue
            if words[:2] == ["END", section]:
                return found
            current.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(current)
                found[text.split()[1]] = text
                current = []
    fail(f"{path} has no {section} section")


def split_routing(text):
    """Head and routing of a net statement; the routing keeps its line breaks and drops the semicolon."""
    match = ROUTING_START.search(text)
    if not match:
        return text.rstrip().rstrip(";").rstrip() + "\n", ""
    routing = text[match.start():].rstrip()
    if not routing.endswith(";"):
        fail(f"unparsed net statement {text.split()[1]}")
    return text[:match.start()].rstrip() + "\n", "      " + routing[:-1].rstrip() + "\n"


def elements(routing):
    """Routing elements, each with its points made absolute, for comparison."""
    found = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", routing):
        words = part.split()
        if not words:
            continue
        last = [None, None]
        resolved = []
        index = 0
        while index < len(words):
            if words[index] == "(" and words[index - 1:index] != ["RECT"]:
                end = words.index(")", index)
                point = words[index + 1:end]
                for axis in (0, 1):
                    if point[axis] == "*":
                        point[axis] = last[axis]
                last = point[:2]
                resolved.extend(["("] + point + [")"])
                index = end + 1
            else:
                resolved.append(words[index])
                index += 1
        found.append((tuple(resolved), part))
    return found


def segment(key):
    """Layer, axis, track and span of a two-point path, or None for any other element."""
    words = [word for word in key if word not in ("(", ")")]
    if len(words) != 5 or words[0].startswith("VIA"):
        return None
    try:
        x1, y1, x2, y2 = (int(word) for word in words[1:])
    except ValueError:
        return None
    if y1 == y2:
        return words[0], "x", y1, min(x1, x2), max(x1, x2)
    if x1 == x2:
        return words[0], "y", x1, min(y1, y2), max(y1, y2)
    return None


def covered(key, base_segments):
    """Whether a path lies within a base path on the same layer and track."""
    found = segment(key)
    if found is None:
        return False
    layer, axis, track, low, high = found
    return any(other[:3] == (layer, axis, track) and other[3] <= low and high <= other[4]
               for other in base_segments)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True, help="base DEF with the new connections")
    parser.add_argument("--routed", required=True, help="routed scratch DEF")
    parser.add_argument("--changed-nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the changed nets, their new connections and their new wires
    kinds = {}
    with open(args.changed_nets) as handle:
        for line in handle:
            words = line.split()
            if words:
                kinds[words[0]] = words[1]
    say(f"reading {args.patched}")
    patched = section_statements(args.patched, "NETS")
    say(f"reading {args.routed}")
    routed = section_statements(args.routed, "NETS")
    for name in kinds:
        if name not in patched:
            fail(f"changed net {name} is not in {args.patched}")
        if name not in routed:
            fail(f"changed net {name} is not in {args.routed}")
    extra = sorted(set(routed) - set(kinds))
    if extra:
        fail(f"the scratch layout routed nets that did not change: {' '.join(extra[:10])}")
    base_vias = section_statements(args.base, "VIAS")
    routed_vias = section_statements(args.routed, "VIAS")
    new_vias = [text for name, text in routed_vias.items() if name not in base_vias]

    # Build each changed net from its new head and its wires
    # A gained net keeps its base wiring as it is and gets the new elements of its branch
    # appended. A branch via that stands where a base via stands, or a branch wire that lies
    # within a base wire, is left out, because the wiring check counts it as an overlap.
    def revised_net(name, base_text):
        head = split_routing(patched[name])[0]
        new_routing = split_routing(routed[name])[1]
        if kinds[name] != "gained":
            return head + new_routing.rstrip() + " ;\n" if new_routing else head.rstrip() + " ;\n"
        base_routing = split_routing(base_text)[1]
        known = {key for key, _ in elements(base_routing)}
        base_segments = [found for found in map(segment, known) if found]
        added = [part for key, part in elements(new_routing)
                 if key not in known and not covered(key, base_segments)]
        lines = [base_routing.rstrip()]
        lines.extend(f"      NEW {' '.join(part.split())}" for part in added)
        counts["branch elements"] += len(added)
        return head + "\n".join(lines) + " ;\n"

    counts = {"branch elements": 0}
    new_nets = [name for name in patched if kinds.get(name) == "new"]
    say(f"writing {args.out}")
    output = open(args.out, "w")
    written = set()
    section = None
    current = []
    with open(args.base) as handle:
        for line in handle:
            words = line.split()
            if section is None and words[:1] == ["VIAS"] and new_vias:
                output.write(f"VIAS {int(words[1]) + len(new_vias)} ;\n")
                section = "VIAS"
                continue
            if section == "VIAS" and words[:2] == ["END", "VIAS"]:
                output.writelines(new_vias)
                section = None
            if section is None and words[:1] == ["NETS"]:
                output.write(f"NETS {int(words[1]) + len(new_nets)} ;\n")
                section = "NETS"
                continue
            if section != "NETS":
                output.write(line)
                continue
            if words[:2] == ["END", "NETS"]:
                for name in new_nets:
                    output.write(revised_net(name, None))
                    written.add(name)
                output.write(line)
                section = None
                continue
            current.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(current)
            current = []
            name = text.split()[1]
            if name in kinds:
                if kinds[name] == "new":
                    fail(f"new net {name} is already in the base")
                output.write(revised_net(name, text))
                written.add(name)
            else:
                output.write(text)
    output.close()
    missing = sorted(set(kinds) - written)
    if missing:
        fail(f"changed nets not written: {' '.join(missing)}")
    say(f"wrote {args.out}: {len(written)} changed nets, {len(new_nets)} of them new, "
        f"{counts['branch elements']} branch elements added to gained nets, {len(new_vias)} new vias")


if __name__ == "__main__":
    main()
