# Tool names and options for the flow
# Every other file speaks only of synthesis, the router and the simulator.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

PNR_THREADS ?= 4

# Synthesis: output folder, constraints, RTL
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Layout stages: one Tcl script each, OpenROAD commands
RUN_STAGE = $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_THREADS)
