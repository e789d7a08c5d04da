#!/usr/bin/env python3
# Test top for flat timing of lka

import argparse
import re
import sys
from pathlib import Path

# Top clock tree, one per clock port: a BUFx8 root, two BUFx12 below it and two below each of
# those. One leaf drives the block's pin, and the other three stand for the clock pins of other
# blocks (a lumped load on their nets).
ROOT_CELL = "BUFx8_ASAP7_75t_SL"
BRANCH_CELL = "BUFx12_ASAP7_75t_SL"
DELAY_CELL = "BUFx2_ASAP7_75t_SL"
CLOCKS = ("clk", "hclk")

# Top wires in um, on M6 at twice the minimum width, as a top routes its clock trunks: half the
# resistance of the platform's M6 (11.9 ohm/um) and a little more than its 0.176 fF/um.
OHM_PER_UM = 6.0
FF_PER_UM = 0.21
PORT_WIRE = 10.0
TRUNK_WIRE = 10.0
BRANCH_WIRE = 60.0
BLOCK_WIRE = 40.0
SEGMENT = 5.0
OTHER_BLOCK_LOAD_FF = 12.0


def read_ports(netlist, module):
    text = []
    with open(netlist) as handle:
        inside = False
        for line in handle:
            if line.startswith(f"module {module} "):
                inside = True
            if inside:
                text.append(line)
                if re.match(r"\s*wire\b", line):
                    break
    if not text:
        sys.exit(f"flat_top: no module {module} in {netlist}")
    ports = []
    for line in text:
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        sys.exit(f"flat_top: module {module} in {netlist} has no ports")
    return ports


def write_verilog(path, module, ports, delays):
    lines = [f"module {module}_top ("]
    lines.append(",\n".join(f"    {name}" for _, _, name in ports) + ");")
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    connections = []
    for clock in CLOCKS:
        lines.append(f"  wire {clock}_root, {clock}_branch_0, {clock}_branch_1;")
        lines.append(f"  wire {clock}_leaf_0, {clock}_leaf_1, {clock}_leaf_2, {clock}_leaf_3;")
        lines.append(f"  {ROOT_CELL} {clock}_top_root (.A({clock}), .Y({clock}_root));")
        for branch in range(2):
            lines.append(f"  {BRANCH_CELL} {clock}_top_branch_{branch} (.A({clock}_root), .Y({clock}_branch_{branch}));")
            for leaf in (2 * branch, 2 * branch + 1):
                lines.append(f"  {BRANCH_CELL} {clock}_top_leaf_{leaf} (.A({clock}_branch_{branch}), .Y({clock}_leaf_{leaf}));")
        # Put the delay chain of a faulty top between the leaf and the block's pin
        source = f"{clock}_leaf_0"
        for step in range(delays.get(clock, 0)):
            lines.append(f"  wire {clock}_delay_{step};")
            lines.append(f"  {DELAY_CELL} {clock}_top_delay_{step} (.A({source}), .Y({clock}_delay_{step}));")
            source = f"{clock}_delay_{step}"
        connections.append((clock, source))
        lines.append("")
    pins = []
    for _, _, name in ports:
        net = dict(connections).get(name, name)
        pins.append(f"    .{name}({net})")
    lines.append(f"  {module} u_{module} (")
    lines.append(",\n".join(pins) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Each net is a trunk from the driver to a split node and one branch from there to each load,
# cut into ladders of SEGMENT um.
def spef_net(name, driver, trunk, loads, far_load=0.0):
    caps = []
    resistors = []
    nodes = [0]

    def ladder(start, length, end):
        count = max(1, round(length / SEGMENT))
        previous = start
        for step in range(count):
            if step == count - 1 and end is not None:
                node = end
            else:
                nodes[0] += 1
                node = f"{name}:{nodes[0]}"
            resistors.append((previous, node, OHM_PER_UM * length / count))
            caps.append((node, FF_PER_UM * length / count))
            previous = node
        return previous

    split = ladder(driver, trunk, None)
    if far_load:
        caps.append((split, far_load))
    for pin, length, extra in loads:
        ladder(split, length, pin)
        if extra:
            caps.append((pin, extra))
    total = sum(value for _, value in caps)
    text = [f"*D_NET {name} {total * 1e-3:.6g}", "*CONN"]
    text.append(f"*{'P' if ':' not in driver else 'I'} {driver} {'I' if ':' not in driver else 'O'}")
    for pin, _, _ in loads:
        text.append(f"*I {pin} I")
    text.append("*CAP")
    text += [f"{index} {node} {value * 1e-3:.6g}" for index, (node, value) in enumerate(caps, 1)]
    text.append("*RES")
    text += [f"{index} {a} {b} {max(value, 0.01):.4g}" for index, (a, b, value) in enumerate(resistors, 1)]
    text.append("*END")
    return "\n".join(text)


def write_spef(path, module, delays, branch_wire):
    nets = []
    for clock in CLOCKS:
        nets.append(spef_net(clock, clock, PORT_WIRE, [(f"{clock}_top_root:A", 0.0, 0.0)]))
        nets.append(spef_net(f"{clock}_root", f"{clock}_top_root:Y", TRUNK_WIRE,
                             [(f"{clock}_top_branch_{branch}:A", branch_wire, 0.0) for branch in range(2)]))
        for branch in range(2):
            nets.append(spef_net(f"{clock}_branch_{branch}", f"{clock}_top_branch_{branch}:Y", TRUNK_WIRE,
                                 [(f"{clock}_top_leaf_{leaf}:A", branch_wire, 0.0)
                                  for leaf in (2 * branch, 2 * branch + 1)]))
        # Leaves 1 to 3 drive other blocks, seen as a wire and a pin load
        for leaf in range(1, 4):
            nets.append(spef_net(f"{clock}_leaf_{leaf}", f"{clock}_top_leaf_{leaf}:Y", BLOCK_WIRE, [],
                                 OTHER_BLOCK_LOAD_FF))
        # The block's own pin is reached through the hierarchical pin of the instance, whose
        # parasitics are the block's own SPEF; the top wire ends on the delay chain or the pin.
        source = f"{clock}_top_leaf_0:Y"
        for step in range(delays.get(clock, 0)):
            nets.append(spef_net(f"{clock}_leaf_0" if step == 0 else f"{clock}_delay_{step - 1}",
                                 source, 2.0, [(f"{clock}_top_delay_{step}:A", 0.0, 0.0)]))
            source = f"{clock}_top_delay_{step}:Y"
        last = f"{clock}_leaf_0" if not delays.get(clock) else f"{clock}_delay_{delays[clock] - 1}"
        nets.append(spef_net(last, source, BLOCK_WIRE, [(f"u_{module}:{clock}", 0.0, 0.0)]))
    header = [
        '*SPEF "ieee 1481-1999"',
        f'*DESIGN "{module}_top"',
        '*DATE ""',
        '*VENDOR ""',
        '*PROGRAM "flat_top.py"',
        '*VERSION "1"',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        "*T_UNIT 1 NS",
        "*C_UNIT 1 PF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
    ]
    Path(path).write_text("\n".join(header) + "\n" + "\n\n".join(nets) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="lka")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--delay", action="append", default=[], metavar="CLOCK=BUFFERS")
    parser.add_argument("--branch-wire", type=float, default=BRANCH_WIRE, metavar="UM")
    arguments = parser.parse_args()

    delays = {}
    for item in arguments.delay:
        clock, _, count = item.partition("=")
        if clock not in CLOCKS or not count.isdigit():
            sys.exit(f"flat_top: bad --delay {item}")
        delays[clock] = int(count)

    ports = read_ports(arguments.netlist, arguments.module)
    names = [name for _, _, name in ports]
    for clock in CLOCKS:
        if clock not in names:
            sys.exit(f"flat_top: {arguments.module} has no clock port {clock}")
    Path(arguments.verilog).parent.mkdir(parents=True, exist_ok=True)
    write_verilog(arguments.verilog, arguments.module, ports, delays)
    write_spef(arguments.spef, arguments.module, delays, arguments.branch_wire)
    print(f"flat_top: {arguments.verilog}, {len(ports)} port groups, "
          f"3-level trees on {', '.join(CLOCKS)}"
          + "".join(f", {count} delay buffers on {clock}" for clock, count in delays.items()))
    print(f"flat_top: {arguments.spef}, top clock wires")


if __name__ == "__main__":
    main()
