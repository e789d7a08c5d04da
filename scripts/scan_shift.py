#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 24
MARGIN = 32
MAX_PATH_DEPTH = 16
BUILD_LIMIT = 3600
RUN_LIMIT = 1800
CELL_MODEL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# Cell kinds
FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
THRESHOLD = re.compile(r"\b(\w+_ASAP7_75t_)(SL|L)\b")


class CheckError(Exception):
    pass


def canonical(name):
    return name.replace("\\", "").strip()


def say(message):
    print(f"scan_shift: {message}", flush=True)


# Netlist
class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        self.drivers = None
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]*?)\s*\)")
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1"):
                continue
            if keyword == "assign":
                left, right = words[1].split("=", 1)
                self.join(canonical(left), canonical(right))
                continue
            match = instance.match(statement)
            if not match:
                raise CheckError(f"unparsed netlist statement: {statement.strip()[:120]}")
            master, name, body = match.groups()
            name = canonical(name)
            self.masters[name] = master
            pins = {}
            for pin, net in connection.findall(body):
                net = canonical(net)
                if net:
                    pins[pin] = net
            self.pins[name] = pins
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.root(net), []).append((name, pin))

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.alias[second] = first

    def net(self, name, pin):
        net = self.pins[name].get(pin)
        return self.root(net) if net else None

    def clock_root(self, name):
        """Clock port behind an instance's CLK pin, through the tree's buffers and clock gates"""
        if self.drivers is None:
            self.drivers = {}
            for instance, master in self.masters.items():
                if BUFFER.match(master) or INVERTER.match(master):
                    self.drivers[self.net(instance, "Y")] = (instance, "A")
                elif CLOCK_GATE.match(master):
                    self.drivers[self.net(instance, "GCLK")] = (instance, "CLK")
        net = self.net(name, "CLK")
        for _ in range(64):
            if net in ("clk", "hclk") or net not in self.drivers:
                return net
            net = self.net(*self.drivers[net])
        return None


def follow(netlist, net, ports, inversion=0, depth=0):
    """Scan elements and output ports reached from a net through buffers and inverters"""
    found = []
    if net in ports:
        found.append(("port", ports[net], inversion))
    for name, pin in netlist.loads.get(net, []):
        master = netlist.masters[name]
        if FLOP.match(master) and pin == "SI":
            found.append(("flop", name, inversion))
        elif LATCH.match(master) and pin == "D":
            found.append(("latch", name, inversion))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            if depth >= MAX_PATH_DEPTH:
                raise CheckError(f"scan path deeper than {MAX_PATH_DEPTH} buffers at {name}")
            output = netlist.net(name, "Y")
            if output:
                step = 1 if INVERTER.match(master) else 0
                found += follow(netlist, output, ports, inversion ^ step, depth + 1)
    return found


def trace_chain(netlist, chain, ports):
    """Elements of one chain from scan_in to scan_out, with the inversion parity of the path"""
    elements = []
    parity = 0
    seen = set()
    net = netlist.root(f"scan_in[{chain}]")
    while True:
        reached = follow(netlist, net, ports)
        if not reached:
            return elements, parity, f"path ends at net {net} after {len(elements)} elements"
        if len(reached) > 1:
            names = ", ".join(name for kind, name, inversion in reached[:4])
            return elements, parity, f"path forks at net {net} into {names}"
        kind, name, inversion = reached[0]
        parity ^= inversion
        if kind == "port":
            if name != chain:
                return elements, parity, f"path ends at scan_out[{name}]"
            return elements, parity, None
        if name in seen:
            return elements, parity, f"path loops at {name}"
        seen.add(name)
        elements.append((name, kind))
        if kind == "flop":
            parity ^= 1
            net = netlist.net(name, "QN")
        else:
            net = netlist.net(name, "Q")
        if net is None:
            return elements, parity, f"{name} has no output net"


def check_clocks(netlist, chain, elements, listed_clocks):
    """Listed clocks, and a lockup latch wherever the chain passes from one clock to the other"""
    problems = []
    previous = None
    latch_clock = None
    for name, kind in elements:
        clock = netlist.clock_root(name)
        if kind == "latch":
            latch_clock = clock
            continue
        if name in listed_clocks and listed_clocks[name] != clock:
            problems.append(f"chain {chain}: {name} is listed on {listed_clocks[name]} but clocked by {clock}")
        if previous and previous != clock and latch_clock != previous:
            problems.append(f"chain {chain}: passes from {previous} to {clock} at {name} without a lockup latch")
        previous = clock
        latch_clock = None
    return problems


# Chain list
def read_chain_list(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 7:
                raise CheckError(f"{path}:{number}: chain line needs 6 fields")
            current = int(words[1])
            if words[2] != f"scan_in[{current}]" or words[3] != f"scan_out[{current}]":
                raise CheckError(f"{path}:{number}: chain {current} runs from {words[2]} to {words[3]}")
            if current in chains:
                raise CheckError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {
                "flops": int(words[4]),
                "latches": int(words[5]),
                "parity": int(words[6]),
                "elements": [],
            }
        elif current is None or len(words) != 3:
            raise CheckError(f"{path}:{number}: expected an instance, its cell and its clock")
        else:
            chains[current]["elements"].append((canonical(words[0]), words[1], words[2]))
    return chains


def apply_faults(chains, path):
    """Spoil the chain list as a faults file says, keeping its chain lines consistent"""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "drop" and len(words) == 3:
            chain, position = int(words[1]), int(words[2])
            name, cell, clock = chains[chain]["elements"].pop(position)
            if not FLOP.match(cell):
                raise CheckError(f"{path}:{number}: element {position} of chain {chain} is no flip-flop")
            chains[chain]["flops"] -= 1
            chains[chain]["parity"] ^= 1
            say(f"fault: chain {chain} element {position} ({name}) left out of the list")
        elif words[0] == "swap" and len(words) == 4:
            chain, first, second = (int(word) for word in words[1:])
            elements = chains[chain]["elements"]
            elements[first], elements[second] = elements[second], elements[first]
            say(f"fault: chain {chain} elements {first} and {second} swapped in the list")
        else:
            raise CheckError(f"{path}:{number}: unknown fault: {line.strip()}")


def compare_order(listed, traced):
    if listed == traced:
        return None
    for position, (expected, found) in enumerate(zip(listed, traced)):
        if expected != found:
            return f"element {position}: list has {expected}, netlist has {found}"
    return f"list has {len(listed)} elements, netlist has {len(traced)}"


# Testbench
TESTBENCH = """// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = {chains};
  localparam int MARGIN = {margin};
  localparam int REPORT_LIMIT = 4;

  // One tester waveform at 100 MHz for both clocks
  logic shift_clock = 1'b0;

  always #5 shift_clock = ~shift_clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               win_tready;
  wire  [127:0]      res_tdata;
  wire               res_tvalid;
  wire               res_tlast;
  wire               res_tuser;
  wire               hreadyout;
  wire  [31:0]       hrdata;
  wire               hresp;
  wire               irq;

  {top} dut (
    .clk        (shift_clock),
    .rst_n      (1'b1),
    .hclk       (shift_clock),
    .hresetn    (1'b1),
    .win_tdata  (256'd0),
    .win_tvalid (1'b0),
    .win_tready (win_tready),
    .win_tlast  (1'b0),
    .win_tuser  (1'b0),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (1'b0),
    .res_tlast  (res_tlast),
    .res_tuser  (res_tuser),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Give each chain 0011 over its length, then a single one at an offset of its own
  function automatic bit pattern(int chain, int index, int length);
    if (index < length) begin
      return index[1];
    end
    if (index < length + MARGIN) begin
      return index == length + 1 + chain;
    end
    return 1'b0;
  endfunction

  int length [CHAINS];
  bit parity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    string path;
    int file;
    int steps;
    int failed;
    bit expected;

    // Read the chain lengths and parities
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_tb: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_tb: cannot open %s", path);
    end
    steps = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if ($fscanf(file, "%d %d", length[chain], value) != 2) begin
        $fatal(1, "scan_tb: %s holds no line for chain %0d", path, chain);
      end
      parity[chain] = value[0];
      if (2 * length[chain] + MARGIN > steps) begin
        steps = 2 * length[chain] + MARGIN;
      end
    end
    $fclose(file);
    $display("scan_tb: shifting %0d cycles", steps);

    // Shift, comparing each output before the inputs change
    for (int step = 0; step < steps; step++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = step - length[chain];
        if (index >= 0 && index < length[chain] + MARGIN) begin
          expected = pattern(chain, index, length[chain]) ^ parity[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("scan_tb: chain %0d bit %0d: scan_out %b, expected %b", chain, index, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, step, length[chain]);
      end
      if (step % 500 == 499) begin
        $display("scan_tb: %0d of %0d cycles", step + 1, steps);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed++;
        $display("scan_tb: chain %0d FAIL, %0d of %0d bits wrong", chain, mismatches[chain], checked[chain]);
      end else begin
        $display("scan_tb: chain %0d ok, %0d bits", chain, checked[chain]);
      end
    end
    if (failed != 0) begin
      $display("scan_tb: FAIL, %0d chains", failed);
      $fatal(1, "scan shift failed");
    end
    $display("scan_tb: PASS");
    $finish;
  end

endmodule
"""


def prepare_simulation(netlist_path, top, cell_models, work, build_command):
    """Write the testbench, the netlist copy and the file list, and return their hash if the build is stale"""
    # Map every threshold flavour to the RVT models, which are the only ones in the kit
    text = THRESHOLD.sub(r"\1R", Path(netlist_path).read_text())
    netlist_copy = work / f"{top}_scan_sim.v"
    testbench = work / "scan_tb.sv"
    macro_models = sorted(Path("models").glob("*.v"))
    models = [Path(cell_models) / name for name in CELL_MODEL_FILES]

    # Check that every master has a model
    defined = set()
    for path in models + macro_models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_R|fakeram\w+)\s+\S", text, re.M))
    missing = sorted(used - defined)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing[:8])}")

    files = [testbench, netlist_copy] + models + macro_models
    listing = "".join(f"{path}\n" for path in files)
    source = TESTBENCH.replace("{chains}", str(CHAINS)).replace("{margin}", str(MARGIN)).replace("{top}", top)
    inputs = [text, source, listing, build_command] + [path.read_text() for path in macro_models]
    digest = hashlib.sha256("\n".join(inputs).encode()).hexdigest()
    stamp = work / "simulation.sha"
    if stamp.exists() and stamp.read_text() == digest:
        return False
    netlist_copy.write_text(text)
    testbench.write_text(source)
    (work / "scan_files.f").write_text(listing)
    stamp.unlink(missing_ok=True)
    return digest


def run(command, log, limit):
    try:
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command.split()[0]} stopped after {limit} s")
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--build-command", required=True)
    parser.add_argument("--run-command", required=True)
    parser.add_argument("--faults")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--name", default="scan_shift")
    parser.add_argument("--top", default="lka")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    try:
        # Read the netlist and the chain list
        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        all_flops = sorted(name for name, master in netlist.masters.items()
                           if FLOP.match(master) and not name.startswith(args.spare_prefix))
        spare_flops = sorted(name for name, master in netlist.masters.items()
                             if FLOP.match(master) and name.startswith(args.spare_prefix))
        say(f"{len(netlist.masters)} instances, {len(all_flops)} scan flip-flops, {len(spare_flops)} spare ones")
        say(f"reading {args.chains}")
        listed = read_chain_list(args.chains)
        if args.faults:
            apply_faults(listed, args.faults)
        if sorted(listed) != list(range(CHAINS)):
            raise CheckError(f"chain list has chains {sorted(listed)}, expected 0 to {CHAINS - 1}")

        # Trace each chain from its input port and hold it to the list
        ports = {netlist.root(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
        lengths = []
        parities = []
        stitched = set()
        for chain in range(CHAINS):
            entry = listed[chain]
            listed_names = [name for name, cell, clock in entry["elements"]]
            listed_flops = sum(1 for name, cell, clock in entry["elements"] if FLOP.match(cell))
            listed_clocks = {name: clock for name, cell, clock in entry["elements"]}
            problems = []
            if listed_flops != entry["flops"] or len(listed_names) - listed_flops != entry["latches"]:
                problems.append(f"chain line gives {entry['flops']} flip-flops and {entry['latches']} latches, "
                                f"its elements {listed_flops} and {len(listed_names) - listed_flops}")
            missing = [name for name in listed_names if name not in netlist.masters]
            if missing:
                problems.append(f"{len(missing)} listed elements not in the netlist, first {missing[0]}")

            elements, parity, fault = trace_chain(netlist, chain, ports)
            traced_flops = sum(1 for name, kind in elements if kind == "flop")
            stitched.update(name for name, kind in elements)
            if fault:
                problems.append(fault)
            order = compare_order(listed_names, [name for name, kind in elements])
            if order:
                problems.append(f"order differs from the list, {order}")
            if parity != entry["parity"]:
                problems.append(f"inversion parity is {parity} in the netlist, {entry['parity']} in the list")
            failures += [f"chain {chain}: {problem}" for problem in problems]
            failures += check_clocks(netlist, chain, elements, listed_clocks)

            lengths.append(listed_flops)
            parities.append(entry["parity"])
            say(f"chain {chain}: {listed_flops} flip-flops listed, {traced_flops} traced, "
                f"{len(elements) - traced_flops} lockup latches, parity {parity}"
                f"{'' if problems else ', matches the list'}")
        unstitched = [name for name in all_flops if name not in stitched]
        if unstitched:
            failures.append(f"{len(unstitched)} scan flip-flops on no chain, first {unstitched[0]}")
        chained_spares = [name for name in spare_flops if name in stitched]
        if chained_spares:
            failures.append(f"{len(chained_spares)} spare flip-flops on a chain, first {chained_spares[0]}")
        say(f"chain lengths {min(lengths)} to {max(lengths)}")

        # Build the simulation when its sources changed
        digest = prepare_simulation(args.netlist, args.top, args.cell_models, work, args.build_command)
        if digest:
            say(f"building the simulation in {work}")
            status, output = run(args.build_command, work / "build.log", BUILD_LIMIT)
            if status != 0:
                print(output[-3000:])
                raise CheckError(f"simulation build failed, see {work / 'build.log'}")
            (work / "simulation.sha").write_text(digest)
        else:
            say("simulation up to date")

        # Shift
        data = work / f"{args.name}.chains"
        data.write_text("".join(f"{length} {parity}\n" for length, parity in zip(lengths, parities)))
        log = work / f"{args.name}.log"
        say(f"shifting, log in {log}")
        status, output = run(f"{args.run_command} +chains={data}", log, RUN_LIMIT)
        for line in output.splitlines():
            if line.startswith("scan_tb:"):
                print(line, flush=True)
        for line in output.splitlines():
            match = re.match(r"scan_tb: chain (\d+) FAIL, (.*)", line)
            if match:
                failures.append(f"chain {match.group(1)}: shift {match.group(2)}")
        if status != 0 or "scan_tb: PASS" not in output:
            failures.append(f"shift simulation ended without a pass (exit {status})")
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        failures.append(str(error))

    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        say(f"FAIL, {len(failures)} problems")
        return 1
    say(f"PASS, {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
