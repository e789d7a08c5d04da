# Tool names and options for the flow
# Every other file speaks only of synthesis, the router and the simulator.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

PNR_THREADS ?= 4

# Synthesis: output folder, constraints, RTL
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Layout stages: one Tcl script each, OpenROAD commands, with the settings of the layout tool
# beyond them in LAYOUT_HOOKS
LAYOUT_HOOKS := tools/layout_hooks.tcl
RUN_STAGE = FLOW_HOOKS=$(LAYOUT_HOOKS) $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_THREADS)

# Level under test: top module and lane count, as macros of the testbenches
SIM_LEVEL = +define+LKA_TOP=$(SIM_TOP) +define+LKA_LANES=$(SIM_LANES)

# Reset X-check: four-state run of the RTL, with the kit's clock gate model as a library file
XCHECK_SIM = $(POPPY) sim --top xcheck_tb --seed 1 --threads 1 --build-threads 2 -nospecify $(SIM_LEVEL) -v $(CLOCK_GATE_MODEL)

# Scan shift: two-state build of the stitched netlist and its generated testbench, then the run
# Verilator 5.046 lets a value race through a whole chain in one edge with the kit's flip-flop
# tables, so the simulator's own Verilator-compatible build is used instead.
SCAN_BUILD = $(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j 2 --top-module scan_tb --Mdir $(SCAN_DIR)/obj -o scan_tb -f $(SCAN_DIR)/scan_files.f
SCAN_RUN = $(SCAN_DIR)/obj/scan_tb +verilator+rand+reset+2

# Equivalence check: netlist, work folder, synthesis stages, RTL files
EQUIV_CHECK = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tclsh tools/equiv.tcl

# Testbench under the simulator, in which the RTL's assertions are live: sources, then the run's plusargs
BENCH_SIM = $(POPPY) sim --top lka_tb --seed 1 --threads 1 --build-threads 2 -nospecify $(SIM_LEVEL) -v $(CLOCK_GATE_MODEL)
BENCH_SIM_ASSERTION = ProcAssertFail
