# Build of the lookahead engine

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Level
# lka has eight lanes. lka4 is a wrapper that sets four, and each level reads its own wrapper alone.
LEVELS := lka lka4
LEVEL ?= lka
export LEVEL
LEVEL_DIR := build/$(LEVEL)
LEVEL_WRAPPERS := rtl/lka4.v
DESIGN_JSON := $(if $(filter lka,$(LEVEL)),design.json,design_$(LEVEL).json)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
LANES := $(if $(filter lka,$(LEVEL)),8,4)
HIERARCHY_PREFIX := $(if $(filter lka,$(LEVEL)),,u_lka.)

RTL_FILES ?= $(sort $(filter-out $(filter-out rtl/$(LEVEL).v,$(LEVEL_WRAPPERS)),$(wildcard rtl/*.v)))
SDC_FILES := constraints/lka_common.sdc constraints/lka_func.sdc constraints/lka_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/scenes.tcl flow/keep_spares.tcl flow/keep_port_buffers.tcl $(SDC_FILES) $(LAYOUT_HOOKS)
export SYNTH_DIR := $(LEVEL_DIR)/synth
export FLOW_DIR := $(LEVEL_DIR)/flow
FINAL_DIR := $(FLOW_DIR)/final
KLAYOUT ?= klayout
OPENROAD ?= openroad

.PHONY: synth floorplan pdn scan global spares place report check-floorplan check-floorplan-catches FORCE
.PHONY: cts groute route eco finish gds images ir-drop timing-routed layout

# Stage hashes
# A stage's .sha file holds the hashes of its inputs and is rewritten only when they change,
# so a stage runs again on a change of content, not of time stamps.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(SYNTH_DIR)/$(LEVEL).v
$(SYNTH_DIR)/synth.sha: tools/synth.tcl $(SDC_FILES) $(RTL_FILES) FORCE
	$(hash_inputs)
$(SYNTH_DIR)/$(LEVEL).v: $(SYNTH_DIR)/synth.sha
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	$(SYNTHESIZE) $(LEVEL) $(SYNTH_DIR) constraints/lka_func.sdc $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@touch $@

# Floorplan
floorplan: $(FLOW_DIR)/1_floorplan.def
$(FLOW_DIR)/floorplan.sha: $(SYNTH_DIR)/$(LEVEL).v flow/floorplan.tcl flow/floorplan_$(LEVEL).tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/1_floorplan.def: $(FLOW_DIR)/floorplan.sha
	$(RUN_STAGE) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/1_floorplan.log

# Power grid
pdn: $(FLOW_DIR)/2_pdn.def
$(FLOW_DIR)/pdn.sha: $(FLOW_DIR)/1_floorplan.def flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/2_pdn.def: $(FLOW_DIR)/pdn.sha
	$(RUN_STAGE) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/2_pdn.log

# Scan flip-flops
scan: $(FLOW_DIR)/3_scan.def
$(FLOW_DIR)/scan.sha: $(FLOW_DIR)/2_pdn.def flow/scan.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/3_scan.def: $(FLOW_DIR)/scan.sha
	$(RUN_STAGE) flow/scan.tcl 2>&1 | tee $(FLOW_DIR)/3_scan.log

# Global placement
global: $(FLOW_DIR)/4_global.def
$(FLOW_DIR)/global.sha: $(FLOW_DIR)/3_scan.def flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/4_global.def: $(FLOW_DIR)/global.sha
	$(RUN_STAGE) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/4_global.log

# Spare cells
spares: $(FLOW_DIR)/4_spares.def
$(FLOW_DIR)/spares.sha: $(FLOW_DIR)/4_global.def flow/spares.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/4_spares.def: $(FLOW_DIR)/spares.sha
	$(RUN_STAGE) flow/spares.tcl 2>&1 | tee $(FLOW_DIR)/4_spares.log

# Repair and detailed placement
place: $(FLOW_DIR)/5_place.def
$(FLOW_DIR)/place.sha: $(FLOW_DIR)/4_spares.def flow/repair.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/5_place.def: $(FLOW_DIR)/place.sha
	$(RUN_STAGE) flow/repair.tcl 2>&1 | tee $(FLOW_DIR)/5_place.log

# Timing at placement
report: $(FLOW_DIR)/timing_place.rpt
$(FLOW_DIR)/report.sha: $(FLOW_DIR)/5_place.def flow/report.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/timing_place.rpt: $(FLOW_DIR)/report.sha
	$(RUN_STAGE) flow/report.tcl 2>&1 | tee $(FLOW_DIR)/report.log

# Clock trees, scan chains along them, and repair
cts: $(FLOW_DIR)/7_cts.def
$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/5_place.def flow/clock_tree.tcl flow/early_clock.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/7_cts.def: $(FLOW_DIR)/cts.sha
	$(RUN_STAGE) flow/clock_tree.tcl 2>&1 | tee $(FLOW_DIR)/7_cts.log

# Global routing
groute: $(FLOW_DIR)/8_groute.def
$(FLOW_DIR)/groute.sha: $(FLOW_DIR)/7_cts.def flow/global_route.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/8_groute.def: $(FLOW_DIR)/groute.sha
	$(RUN_STAGE) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/8_groute.log

# Detailed routing
route: $(FLOW_DIR)/9_route.def
$(FLOW_DIR)/route.sha: $(FLOW_DIR)/8_groute.def flow/detailed_route.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/9_route.def: $(FLOW_DIR)/route.sha
	$(RUN_STAGE) flow/detailed_route.tcl 2>&1 | tee $(FLOW_DIR)/9_route.log

# ECO: threshold swaps for leakage, and repair of late misses
eco: $(FLOW_DIR)/9_eco.def
$(FLOW_DIR)/eco.sha: $(FLOW_DIR)/9_route.def flow/eco_extract.tcl flow/eco.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/9_eco.def: $(FLOW_DIR)/eco.sha
	$(RUN_STAGE) flow/eco_extract.tcl 2>&1 | tee $(FLOW_DIR)/9_eco_extract.log
	$(RUN_STAGE) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/9_eco.log

# Power on the workload, before and after the ECO, at TT and SS
# The activity is the one that sign-off writes from the bench's sustained workload.
POWER_ACTIVITY ?= build/signoff/$(LEVEL)/activity/activity.tcl
POWER_RUNS := route_typical route_slow eco_typical eco_slow
.PHONY: power
power: $(foreach run,$(POWER_RUNS),$(FLOW_DIR)/power_$(run).rpt)
$(FLOW_DIR)/power_%.rpt: $(FLOW_DIR)/9_eco.def flow/power.tcl $(FLOW_COMMON)
	POWER_DEF=$(FLOW_DIR)/9_$(word 1,$(subst _, ,$*)).def POWER_CORNER=$(word 2,$(subst _, ,$*)) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT=$@ $(RUN_STAGE) flow/power.tcl 2>&1 | tee $(FLOW_DIR)/power_$*.log

# Fill, final DEF and netlist
finish: $(FINAL_DIR)/$(LEVEL).def
$(FLOW_DIR)/finish.sha: $(FLOW_DIR)/9_eco.def flow/finish.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FINAL_DIR)/$(LEVEL).def: $(FLOW_DIR)/finish.sha
	$(RUN_STAGE) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/10_finish.log

# GDS merge
# The kit's cell layouts are merged into the routed design; the SRAMs stay black boxes.
GDS_LEFS := asap7_tech_1x_201209.lef $(foreach vt,R L SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x256.lef fakeram7_256x32.lef
GDS_CELLS := $(foreach vt,R L SL,asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(FINAL_DIR)/$(LEVEL).gds
$(FLOW_DIR)/gds.sha: $(FINAL_DIR)/$(LEVEL).def flow/gds_merge.py FORCE
	$(hash_inputs)
$(FINAL_DIR)/$(LEVEL).gds: $(FLOW_DIR)/gds.sha
	$(KLAYOUT) -zz -rd def_file=$(FINAL_DIR)/$(LEVEL).def -rd out_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd empty_cells="fakeram.*" \
	  -r flow/gds_merge.py 2>&1 | tee $(FLOW_DIR)/11_gds.log

# Pictures of the placed and the routed design
images: $(FINAL_DIR)/$(LEVEL)_placed.png $(FINAL_DIR)/$(LEVEL)_routed.png $(FINAL_DIR)/$(LEVEL)_placed_units.png
$(FINAL_DIR)/$(LEVEL)_placed.png: $(FLOW_DIR)/5_place.def flow/images.tcl flow/settings.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/images.tcl
$(FINAL_DIR)/$(LEVEL)_routed.png: $(FINAL_DIR)/$(LEVEL).def flow/images.tcl flow/settings.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/images.tcl

# Placement by unit, and its copy in doc/
.PHONY: unit-picture
$(FLOW_DIR)/units.txt: $(FLOW_DIR)/5_place.def flow/unit_boxes.tcl flow/settings.tcl
	UNITS_DEF=$< UNITS_FILE=$@ $(OPENROAD) -exit -no_init -no_splash flow/unit_boxes.tcl
$(FINAL_DIR)/$(LEVEL)_placed_units.png: $(FLOW_DIR)/units.txt flow/unit_picture.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd units_file=$< -rd out_file=$@ -r flow/unit_picture.py
unit-picture: $(FINAL_DIR)/$(LEVEL)_placed_units.png
	cp $< doc/$(LEVEL)_placed_units.png

# Early static drop on the placed grid
ir-drop: $(FLOW_DIR)/ir_drop.rpt
$(FLOW_DIR)/ir.sha: $(FLOW_DIR)/5_place.def flow/ir_drop.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/ir_drop.rpt: $(FLOW_DIR)/ir.sha
	$(RUN_STAGE) flow/ir_drop.tcl 2>&1 | tee $(FLOW_DIR)/ir_drop.log

# Early static drop with the bumps half a pitch off, in x, in y and in both
IR_SHIFTS := x y xy
.PHONY: ir-drop-shifted
ir-drop-shifted: $(foreach shift,$(IR_SHIFTS),$(FLOW_DIR)/ir_drop_shift_$(shift).rpt)
$(FLOW_DIR)/ir_drop_shift_%.rpt: $(FLOW_DIR)/ir.sha
	IR_BUMP_SHIFT=$* $(RUN_STAGE) flow/ir_drop.tcl 2>&1 | tee $(FLOW_DIR)/ir_drop_shift_$*.log
	@cat $@

# Timing of the routed design, one mode and corner a session
TIMING_RUNS := func_slow func_fast shift_slow shift_fast
timing-routed: $(foreach run,$(TIMING_RUNS),$(FINAL_DIR)/timing_$(run).rpt)
$(FINAL_DIR)/timing_%.rpt: $(FINAL_DIR)/$(LEVEL).def flow/routed_timing.tcl $(FLOW_COMMON)
	TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(RUN_STAGE) flow/routed_timing.tcl 2>&1 | tee $(FLOW_DIR)/timing_$*.log

# Clock arrivals at every register and SRAM clock pin of the routed layout, by clock, gated and
# free apart, at SS and FF, on the parasitics of the routed timing; and at SS on the tree stage's
# own estimates
SKEW_CORNERS := slow fast
.PHONY: clock-skew
clock-skew: $(foreach corner,$(SKEW_CORNERS),$(FINAL_DIR)/clock_skew_$(corner).rpt) $(FLOW_DIR)/clock_skew_tree.rpt
$(FLOW_DIR)/clock_skew_tree.rpt: $(FLOW_DIR)/7_cts.def scripts/clock_skew.tcl $(FLOW_COMMON)
	SKEW_DEF=$< SKEW_CORNER=slow SKEW_SPEF= SKEW_REPORT=$@ $(RUN_STAGE) scripts/clock_skew.tcl 2>&1 | tee $(FLOW_DIR)/clock_skew_tree.log
$(FINAL_DIR)/clock_skew_%.rpt: $(FINAL_DIR)/timing_func_%.rpt scripts/clock_skew.tcl
	SKEW_DEF=$(FINAL_DIR)/$(LEVEL).def SKEW_CORNER=$* SKEW_SPEF=$(FLOW_DIR)/timing_func_$*.spef SKEW_REPORT=$@ \
	  $(RUN_STAGE) scripts/clock_skew.tcl 2>&1 | tee $(FLOW_DIR)/clock_skew_$*.log

# The clock skew report must refuse a layout with a register clock pin left open
.PHONY: clock-skew-catches
clock-skew-catches: $(FINAL_DIR)/$(LEVEL).def
	SKEW_GOOD_DEF=$< SKEW_BAD_DEF=$(FLOW_DIR)/skew_bad.def $(RUN_STAGE) tests/skew_bad.tcl > $(FLOW_DIR)/skew_bad.log 2>&1
	@if SKEW_DEF=$(FLOW_DIR)/skew_bad.def SKEW_CORNER=slow SKEW_SPEF= SKEW_REPORT=$(FLOW_DIR)/skew_bad.rpt \
	    $(RUN_STAGE) scripts/clock_skew.tcl > $(FLOW_DIR)/skew_bad_check.log 2>&1; then \
	  echo "FAIL: the clock skew report passed a register without a clock"; exit 1; \
	elif grep -q "clock skew: 1 register or SRAM clock pins have no clock arrival" $(FLOW_DIR)/skew_bad_check.log; then \
	  echo "PASS: the clock skew report refuses a register without a clock"; \
	else \
	  tail -20 $(FLOW_DIR)/skew_bad_check.log; echo "FAIL: the clock skew report stopped without naming the open clock pin"; exit 1; \
	fi

# Spare cells of the routed layout against the plan of the spares stage
SPARE_DEF ?= $(FINAL_DIR)/$(LEVEL).def
SPARE_CHANGES ?=
.PHONY: check-spares check-spares-catches
check-spares: $(SPARE_DEF)
	SPARE_DEF=$(SPARE_DEF) SPARE_PLAN=$(FLOW_DIR)/spares.txt SPARE_CHANGES=$(SPARE_CHANGES) \
	  $(RUN_STAGE) scripts/check_spares.tcl 2>&1 | tee $(FLOW_DIR)/check_spares.log

# The spare check must refuse a layout with one group taken out
check-spares-catches: $(FINAL_DIR)/$(LEVEL).def
	SPARE_GOOD_DEF=$< SPARE_BAD_DEF=$(FLOW_DIR)/spares_bad.def SPARE_PLAN=$(FLOW_DIR)/spares.txt \
	  $(RUN_STAGE) tests/spares_bad.tcl > $(FLOW_DIR)/spares_bad.log 2>&1
	@if SPARE_DEF=$(FLOW_DIR)/spares_bad.def SPARE_PLAN=$(FLOW_DIR)/spares.txt \
	    $(RUN_STAGE) scripts/check_spares.tcl > $(FLOW_DIR)/spares_bad_check.log 2>&1; then \
	  echo "FAIL: the spare check passed a layout without a group"; exit 1; \
	elif grep -q "^FAIL: spare_g[0-9]*: .* is missing" $(FLOW_DIR)/spares_bad_check.log; then \
	  grep -m 3 "^FAIL" $(FLOW_DIR)/spares_bad_check.log; echo "PASS: the spare check refuses a layout without a group"; \
	else \
	  tail -20 $(FLOW_DIR)/spares_bad_check.log; echo "FAIL: the spare check stopped without naming the missing group"; exit 1; \
	fi

# The block flat in a test top: each mode at FF and SS, in the top and alone on the same netlist
# and parasitics, then the internal ends compared
FLAT_DIR := $(FLOW_DIR)/flat_top
FLAT_RUNS := func_fast shift_fast func_slow shift_slow
FLAT_TIME = FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
  FLAT_NETLIST=$(FINAL_DIR)/$(LEVEL).v FLAT_SPEF=$(FLOW_DIR)/timing_$(1).spef FLAT_TOP=$(2) FLAT_TOP_SPEF=$(3) \
  FLAT_REPORT=$(4).rpt FLAT_TABLE=$(4).tsv $(RUN_STAGE) scripts/flat_top.tcl
FLAT_COMPARE = python3 scripts/flat_top_compare.py compare --module $(LEVEL) --mode $(word 1,$(subst _, ,$(1))) \
  --corner $(word 2,$(subst _, ,$(1))) --alone $(2)/alone_$(1).tsv --alone-report $(2)/alone_$(1).rpt \
  --top $(2)/top_$(1).tsv --top-report $(2)/top_$(1).rpt --out $(3)
.PHONY: flat-top flat-top-catches
.SECONDARY: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/alone_$(run).tsv $(FLAT_DIR)/top_$(run).tsv)

$(FLAT_DIR)/$(LEVEL)_top.v: $(FINAL_DIR)/$(LEVEL).v scripts/flat_top.py
	python3 scripts/flat_top.py --module $(LEVEL) --netlist $< --verilog $@ --spef $(FLAT_DIR)/$(LEVEL)_top.spef
$(FLAT_DIR)/alone_%.tsv: $(FINAL_DIR)/timing_%.rpt scripts/flat_top.tcl $(FLOW_COMMON)
	@mkdir -p $(FLAT_DIR)
	$(call FLAT_TIME,$*,,,$(FLAT_DIR)/alone_$*) 2>&1 | tee $(FLAT_DIR)/alone_$*.log
$(FLAT_DIR)/top_%.tsv: $(FINAL_DIR)/timing_%.rpt $(FLAT_DIR)/$(LEVEL)_top.v scripts/flat_top.tcl $(FLOW_COMMON)
	$(call FLAT_TIME,$*,$(FLAT_DIR)/$(LEVEL)_top.v,$(FLAT_DIR)/$(LEVEL)_top.spef,$(FLAT_DIR)/top_$*) 2>&1 | tee $(FLAT_DIR)/top_$*.log
$(FLOW_DIR)/flat_top_%.rpt: $(FLAT_DIR)/alone_%.tsv $(FLAT_DIR)/top_%.tsv scripts/flat_top_compare.py
	$(call FLAT_COMPARE,$*,$(FLAT_DIR),$@)

flat-top: $(foreach run,$(FLAT_RUNS),$(FLOW_DIR)/flat_top_$(run).rpt)
	python3 scripts/flat_top_compare.py verdict $^

# The flat timing must fail on a top that delays clk by about 41 ps (three BUFx2 at FF), which puts
# the hclk to clk ends of shift far below 0, and on a top whose SPEF lacks the wires to the block's
# clock pins
FLAT_BAD_DIR := $(FLAT_DIR)/bad
flat-top-catches: $(FINAL_DIR)/timing_shift_fast.rpt $(FLAT_DIR)/$(LEVEL)_top.v $(FLAT_DIR)/alone_shift_fast.tsv
	@mkdir -p $(FLAT_BAD_DIR)
	python3 scripts/flat_top.py --module $(LEVEL) --netlist $(FINAL_DIR)/$(LEVEL).v --verilog $(FLAT_BAD_DIR)/$(LEVEL)_top.v \
	  --spef $(FLAT_BAD_DIR)/$(LEVEL)_top.spef --delay clk=3
	$(call FLAT_TIME,shift_fast,$(FLAT_BAD_DIR)/$(LEVEL)_top.v,$(FLAT_BAD_DIR)/$(LEVEL)_top.spef,$(FLAT_BAD_DIR)/top_shift_fast) \
	  > $(FLAT_BAD_DIR)/top_shift_fast.log 2>&1
	@if $(call FLAT_COMPARE,shift_fast,$(FLAT_DIR),$(FLAT_BAD_DIR)/flat_top_shift_fast.rpt) \
	    --top $(FLAT_BAD_DIR)/top_shift_fast.tsv --top-report $(FLAT_BAD_DIR)/top_shift_fast.rpt \
	    && python3 scripts/flat_top_compare.py verdict $(FLAT_BAD_DIR)/flat_top_shift_fast.rpt > $(FLAT_BAD_DIR)/verdict.log 2>&1; then \
	  echo "FAIL: the flat timing passed a top that delays clk by 41 ps"; exit 1; \
	elif grep -Eq "^worst internal hold flat: -([3-9][0-9])\.[0-9]+ ps at u_core_regs\." $(FLAT_BAD_DIR)/flat_top_shift_fast.rpt \
	    && grep -q "^flat_top: FAIL: internal hold is negative" $(FLAT_BAD_DIR)/verdict.log; then \
	  grep "^flat_top" $(FLAT_BAD_DIR)/verdict.log; echo "PASS: the flat timing rejects the delayed clk"; \
	else \
	  cat $(FLAT_BAD_DIR)/verdict.log; echo "FAIL: the flat timing did not name hclk to clk ends 30 ps or more below 0"; exit 1; \
	fi
	awk '/^\*D_NET (clk|hclk)_leaf_0 / {skip = 1} !skip {print} /^\*END/ {skip = 0}' $(FLAT_DIR)/$(LEVEL)_top.spef \
	  > $(FLAT_BAD_DIR)/no_block_wires.spef
	@if $(call FLAT_TIME,shift_fast,$(FLAT_DIR)/$(LEVEL)_top.v,$(FLAT_BAD_DIR)/no_block_wires.spef,$(FLAT_BAD_DIR)/no_block_wires) \
	    > $(FLAT_BAD_DIR)/no_block_wires.log 2>&1; then \
	  echo "FAIL: the flat timing passed a top without the wires to the block's clock pins"; exit 1; \
	elif grep -q "^flat_top: FAIL: 2 top nets without parasitics .*(clk_leaf_0 hclk_leaf_0)" $(FLAT_BAD_DIR)/no_block_wires.log; then \
	  grep "^flat_top: FAIL" $(FLAT_BAD_DIR)/no_block_wires.log; echo "PASS: the flat timing rejects the top without the wires to the block"; \
	else \
	  tail -20 $(FLAT_BAD_DIR)/no_block_wires.log; echo "FAIL: the flat timing stopped without naming the two wires"; exit 1; \
	fi

# Transition at every macro pin of the routed layout against its Liberty limit (the pin's
# max_transition, else the library's default), at SS and FF, on the parasitics of the routed timing
MACRO_SLEW_CHECK = MACRO_SLEW_SDC=constraints/lka_func.sdc MACRO_SLEW_DEF=$(1) MACRO_SLEW_CORNER=$(2) \
  MACRO_SLEW_SPEF=$(FLOW_DIR)/timing_func_$(2).spef MACRO_SLEW_REPORT=$(3) $(RUN_STAGE) scripts/check_macro_slew.tcl
.PHONY: macro-slew macro-slew-catches
macro-slew: $(foreach corner,$(SKEW_CORNERS),$(FINAL_DIR)/timing_func_$(corner).rpt) scripts/check_macro_slew.tcl
	@status=0; for corner in $(SKEW_CORNERS); do \
	  $(call MACRO_SLEW_CHECK,$(FINAL_DIR)/$(LEVEL).def,$$corner,$(FINAL_DIR)/macro_slew_$$corner.rpt) \
	    > $(FLOW_DIR)/macro_slew_$$corner.log 2>&1 || status=1; \
	  grep -E "^FAIL|^macro slew: (PASS|FAIL)|^Error" $(FLOW_DIR)/macro_slew_$$corner.log || tail -5 $(FLOW_DIR)/macro_slew_$$corner.log; \
	done; exit $$status

# The macro slew check must refuse a layout whose first SRAM clock is driven by a delay cell
macro-slew-catches: $(FINAL_DIR)/timing_func_slow.rpt scripts/check_macro_slew.tcl tests/macro_slew_bad.tcl
	MACRO_SLEW_GOOD_DEF=$(FINAL_DIR)/$(LEVEL).def MACRO_SLEW_BAD_DEF=$(FLOW_DIR)/macro_slew_bad.def \
	  MACRO_SLEW_BAD_PIN=$(FLOW_DIR)/macro_slew_bad.txt $(RUN_STAGE) tests/macro_slew_bad.tcl > $(FLOW_DIR)/macro_slew_bad.log 2>&1
	@grep "^macro_slew_bad:" $(FLOW_DIR)/macro_slew_bad.log
	@if $(call MACRO_SLEW_CHECK,$(FLOW_DIR)/macro_slew_bad.def,slow,$(FLOW_DIR)/macro_slew_bad.rpt) \
	    > $(FLOW_DIR)/macro_slew_bad_check.log 2>&1; then \
	  echo "FAIL: the macro slew check passed an SRAM clock driven by a delay cell"; exit 1; \
	elif grep -qF "FAIL: $$(cat $(FLOW_DIR)/macro_slew_bad.txt): transition" $(FLOW_DIR)/macro_slew_bad_check.log; then \
	  grep "FAIL" $(FLOW_DIR)/macro_slew_bad_check.log; echo "PASS: the macro slew check rejects the weak SRAM clock driver"; \
	else \
	  tail -20 $(FLOW_DIR)/macro_slew_bad_check.log; echo "FAIL: the macro slew check stopped without naming the SRAM clock pin"; exit 1; \
	fi

# Everything after placement
layout: gds images ir-drop timing-routed clock-skew

# Floorplan and scan targets on the floorplan and the placed layout
check-floorplan: $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/5_place.def
	CHECK_DEF=$(FLOW_DIR)/1_floorplan.def CHECK_STAGE=floorplan $(RUN_STAGE) scripts/check_floorplan.tcl
	CHECK_DEF=$(FLOW_DIR)/5_place.def CHECK_STAGE=placement $(RUN_STAGE) scripts/check_floorplan.tcl

# The floorplan check must reject a macro moved into the keep-out
check-floorplan-catches: $(FLOW_DIR)/1_floorplan.def
	$(RUN_STAGE) tests/floorplan_bad.tcl
	@if CHECK_DEF=$(FLOW_DIR)/floorplan_bad.def CHECK_STAGE=floorplan $(RUN_STAGE) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/floorplan_bad.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a macro in the keep-out"; exit 1; \
	elif grep -q "keep-out" $(FLOW_DIR)/floorplan_bad.log; then \
	  grep "^FAIL" $(FLOW_DIR)/floorplan_bad.log; echo "PASS: the floorplan check rejects the bad floorplan"; \
	else \
	  cat $(FLOW_DIR)/floorplan_bad.log; echo "FAIL: the floorplan check stopped without naming the keep-out"; exit 1; \
	fi

# Signal pins on the kit's routing tracks, as a top builds them, in the floorplan, the final
# layout and the abstract
.PHONY: check-pins check-pins-catches
PIN_CHECK = python3 scripts/check_pin_tracks.py --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
check-pins: $(FLOW_DIR)/1_floorplan.def $(FINAL_DIR)/$(LEVEL).def views
	$(PIN_CHECK) $(FLOW_DIR)/1_floorplan.def $(FINAL_DIR)/$(LEVEL).def $(VIEWS_DIR)/$(LEVEL).lef 2>&1 | tee $(FLOW_DIR)/check_pins.log

# The pin check must reject pins moved along their edge by a fraction of the pitch
PIN_MOVES := --move win_tvalid y 0.016 --move 'haddr[0]' x 0.024 --move 'res_tdata[100]' y 0.008
check-pins-catches: $(FLOW_DIR)/1_floorplan.def
	python3 tests/pin_off_track.py $< $(FLOW_DIR)/pins_bad.def $(PIN_MOVES)
	@if $(PIN_CHECK) $(FLOW_DIR)/pins_bad.def > $(FLOW_DIR)/pins_bad.log 2>&1; then \
	  echo "FAIL: the pin check passed pins off their tracks"; exit 1; \
	elif grep -qF "FAIL: win_tvalid " $(FLOW_DIR)/pins_bad.log && grep -qF "FAIL: haddr[0] " $(FLOW_DIR)/pins_bad.log \
	    && grep -qF "FAIL: res_tdata[100] " $(FLOW_DIR)/pins_bad.log \
	    && grep -qE "^pin tracks: FAIL: 1 file, [0-9]+ signal pins, 3 misses$$" $(FLOW_DIR)/pins_bad.log; then \
	  grep "FAIL" $(FLOW_DIR)/pins_bad.log; echo "PASS: the pin check rejects the three pins off their tracks"; \
	else \
	  tail -20 $(FLOW_DIR)/pins_bad.log; echo "FAIL: the pin check stopped without naming the three moved pins"; exit 1; \
	fi

FORCE:

# Level under test in the simulator's runs
SIM_TOP ?= $(LEVEL)
SIM_LANES ?= $(LANES)

# Reset X-check
CLOCK_GATE_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_FILES := tests/xcheck_tb.sv $(RTL_FILES) $(sort $(wildcard models/*.v))
XCHECK_DIR := $(LEVEL_DIR)/xcheck

.PHONY: xcheck xcheck-catches

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM) $(XCHECK_FILES) 2>&1 | tee $(XCHECK_DIR)/xcheck.log

# The X-check must reject a run in which the resets are never asserted
xcheck-catches:
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck-catches: running without reset"
	@if $(XCHECK_SIM) $(XCHECK_FILES) +no_reset > $(XCHECK_DIR)/no_reset.log 2>&1; then \
	  echo "FAIL: the X-check passed a run without reset"; exit 1; \
	elif grep -q "xcheck: .*unknown" $(XCHECK_DIR)/no_reset.log; then \
	  grep -m 3 "xcheck: .*unknown" $(XCHECK_DIR)/no_reset.log; \
	  echo "PASS: the X-check rejects a run without reset"; \
	else \
	  tail -20 $(XCHECK_DIR)/no_reset.log; echo "FAIL: the X-check stopped without reporting an unknown output"; exit 1; \
	fi

# Testbench runs under the simulator, with the RTL's assertions live as in the sign-off's bench
# The sign-off's mutants read the RTL without them.
BENCH_TB_FILES := tb/lka_model_pkg.sv tb/lka_stimulus_pkg.sv tb/lka_suite_pkg.sv tb/lka_tb.sv \
  tb/lka_tb_ahb_master.sv tb/lka_tb_result_sink.sv tb/lka_tb_window_source.sv
BENCH_SIM_FILES := $(sort $(wildcard models/*.v)) $(RTL_FILES) $(BENCH_TB_FILES)
BENCH_SIM_DIR := $(LEVEL_DIR)/bench_sim
# Each run is named as the sign-off names it, its plusargs joined by commas; these are the
# sign-off bench's runs. A listed miss fails under the simulator for a known reason (the README's
# open points): it is run and reported, and the check fails if it passes, so that the list is kept.
BENCH_SIM_RUNS ?= test=workload test=stalls,seed=1 test=static test=scenecut test=sizes test=core_reset \
  test=bus_reset test=both_resets,seed=3 test=config test=streams test=viterbi test=bus_reset,hclk_ns=3.3
BENCH_SIM_MISSES ?=

.PHONY: bench-sim bench-sim-catches

bench-sim:
	@mkdir -p $(BENCH_SIM_DIR)
	@misses=0; for run in $(BENCH_SIM_RUNS); do \
	  echo "bench-sim: $$run"; \
	  log=$(BENCH_SIM_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  case " $(BENCH_SIM_MISSES) " in *" $$run "*) listed=1;; *) listed=0;; esac; \
	  if $(BENCH_SIM) $(BENCH_SIM_FILES) $$args +period_ns=0.67 > $$log 2>&1 && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    if [ $$listed = 1 ]; then echo "FAIL: $$run passes but is listed as a miss"; exit 1; fi; \
	    grep -v "^ " $$log | tail -2; \
	  elif [ $$listed = 1 ]; then \
	    grep -m 2 -E "ERROR|BENCH FAIL" $$log; echo "MISS: $$run fails under the simulator, as listed"; misses=$$((misses+1)); \
	  else \
	    tail -20 $$log; echo "FAIL: $$run under the simulator"; exit 1; \
	  fi; \
	done; \
	echo "PASS: every run under the simulator but $$misses listed misses ($(BENCH_SIM_MISSES))"

# The cost unit's assertion must fail a design in which a frame can start during the last frame's end
BENCH_SIM_BAD := $(BENCH_SIM_DIR)/no_interlock

bench-sim-catches:
	@rm -rf $(BENCH_SIM_BAD) && mkdir -p $(BENCH_SIM_BAD)
	@cp $(RTL_FILES) $(BENCH_SIM_BAD)/
	@echo "bench-sim-catches: frame_start_ok without frame_busy"
	@sed -i 's/!core_reset_flag & !frame_busy & /!core_reset_flag \& /' $(BENCH_SIM_BAD)/lka_core_regs.v
	@if grep -q "assign frame_start_ok = .*frame_busy" $(BENCH_SIM_BAD)/lka_core_regs.v; then \
	  echo "FAIL: the interlock was not taken out"; exit 1; \
	fi
	@line=$$(grep -n "assert (!(frame_start" $(BENCH_SIM_BAD)/lka_cost_unit.v | cut -d: -f1); \
	log=$(BENCH_SIM_DIR)/no_interlock.log; \
	if $(BENCH_SIM) $(sort $(wildcard models/*.v)) $(BENCH_SIM_BAD)/*.v $(BENCH_TB_FILES) +test=static +period_ns=0.67 > $$log 2>&1; then \
	  echo "FAIL: the bench passed a design without the interlock"; exit 1; \
	elif grep -q "lka_cost_unit.v:$$line: .*$(BENCH_SIM_ASSERTION)" $$log; then \
	  grep -m 1 "lka_cost_unit.v:$$line:" $$log; \
	  echo "PASS: the frame-end assertion rejects a frame start during the last frame's end"; \
	else \
	  tail -20 $$log; echo "FAIL: the frame-end assertion did not fail"; exit 1; \
	fi

# Scan shift through every chain of the routed layout
SCAN_DIR := $(LEVEL_DIR)/scan
SCAN_DEF ?= $(FINAL_DIR)/$(LEVEL).def
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_CHECK = python3 scripts/scan_shift.py --top $(LEVEL) --netlist $(SCAN_DIR)/$(LEVEL)_stitched.v --chains $(SCAN_CHAINS) \
  --cell-models $(PLATFORM_DIR)/verilog/stdcell --work $(SCAN_DIR) \
  --build-command '$(SCAN_BUILD)' --run-command '$(SCAN_RUN)'

.PHONY: scan-shift scan-shift-catches

$(SCAN_DIR)/netlist.sha: $(SCAN_DEF) scripts/write_netlist.tcl FORCE
	$(hash_inputs)
$(SCAN_DIR)/$(LEVEL)_stitched.v: PNR_THREADS = 2
$(SCAN_DIR)/$(LEVEL)_stitched.v: $(SCAN_DIR)/netlist.sha
	NETLIST_DEF=$(SCAN_DEF) NETLIST_FILE=$@ $(RUN_STAGE) scripts/write_netlist.tcl 2>&1 | tee $(SCAN_DIR)/write_netlist.log

scan-shift: $(SCAN_DIR)/$(LEVEL)_stitched.v
	$(SCAN_CHECK) 2>&1 | tee $(SCAN_DIR)/check.log

# The scan check must reject a chain list with a flop left out and two flops swapped
scan-shift-catches: $(SCAN_DIR)/$(LEVEL)_stitched.v
	@echo "scan-shift-catches: checking against tests/cases/scan_chain_faults.txt"
	@if $(SCAN_CHECK) --faults tests/cases/scan_chain_faults.txt --name faults > $(SCAN_DIR)/faults_check.log 2>&1; then \
	  echo "FAIL: the scan check passed a faulty chain list"; exit 1; \
	elif grep -q "FAIL: chain 5: order" $(SCAN_DIR)/faults_check.log \
	    && grep -q "FAIL: chain 5: shift" $(SCAN_DIR)/faults_check.log \
	    && grep -q "FAIL: chain 11: order" $(SCAN_DIR)/faults_check.log; then \
	  grep "FAIL: chain" $(SCAN_DIR)/faults_check.log; \
	  echo "PASS: the scan check rejects the faulty chain list"; \
	else \
	  tail -30 $(SCAN_DIR)/faults_check.log; echo "FAIL: the scan check did not report both faults"; exit 1; \
	fi

# Hold buffers of a layout by the pins they protect, and the clock leaves of the scan links
HOLD_CENSUS_DEF ?= $(FINAL_DIR)/$(LEVEL).def
.PHONY: hold-census
hold-census: $(HOLD_CENSUS_DEF)
	CENSUS_DEF=$(HOLD_CENSUS_DEF) $(RUN_STAGE) scripts/hold_census.tcl 2>&1 | tee $(FLOW_DIR)/hold_census.log

# Metal-only ECO on the spare cells of the routed base
# A late change comes as a change file in eco/ (ECO_CHANGES), its RTL and test changes as patches
# in eco/ that make applies to a copy of the sources. Release 1.3 was made this way.
ECO_BASE_DEF ?= $(FINAL_DIR)/$(LEVEL).def
ECO_CHANGES ?= $(firstword $(wildcard eco/*.eco))
ECO_DIR ?= $(FLOW_DIR)/metal_eco
ECO_LAYERS := M1,V1,M2,V2,M3,V3,M4
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
.PHONY: metal-eco metal-eco-check metal-eco-check-catches

metal-eco: $(ECO_DIR)/$(LEVEL).def
$(ECO_DIR)/$(LEVEL).def: $(ECO_BASE_DEF) $(ECO_CHANGES) flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_finish.tcl \
    scripts/metal_eco_scratch.py scripts/metal_eco_splice.py $(FLOW_COMMON)
	@if [ -z "$(ECO_CHANGES)" ]; then echo "FAIL: no change file in eco/ and no ECO_CHANGES given"; exit 1; fi
	@mkdir -p $(ECO_DIR)
	ECO_BASE_DEF=$(ECO_BASE_DEF) ECO_CHANGES=$(ECO_CHANGES) ECO_DIR=$(ECO_DIR) $(RUN_STAGE) flow/metal_eco.tcl 2>&1 | tee $(ECO_DIR)/metal_eco.log
	python3 scripts/metal_eco_scratch.py --patched $(ECO_DIR)/patched.def --changed-nets $(ECO_DIR)/changed_nets.txt \
	  --branches $(ECO_DIR)/branches.txt --tech-lef $(TECH_LEF) --out $(ECO_DIR)/scratch.def 2>&1 | tee $(ECO_DIR)/metal_eco_scratch.log
	ECO_DIR=$(ECO_DIR) $(RUN_STAGE) flow/metal_eco_route.tcl 2>&1 | tee $(ECO_DIR)/metal_eco_route.log
	python3 scripts/metal_eco_splice.py --base $(ECO_BASE_DEF) --patched $(ECO_DIR)/patched.def --routed $(ECO_DIR)/routed.def \
	  --changed-nets $(ECO_DIR)/changed_nets.txt --out $@ 2>&1 | tee $(ECO_DIR)/metal_eco_splice.log
	ECO_DIR=$(ECO_DIR) $(RUN_STAGE) flow/metal_eco_finish.tcl 2>&1 | tee $(ECO_DIR)/metal_eco_finish.log

# Revised layout against the base: cells, pins, supply wiring and the nets that did not change
METAL_ECO_CHECK = python3 scripts/check_metal_eco.py --base $(ECO_BASE_DEF) --changed-nets $(ECO_DIR)/changed_nets.txt \
  --tech-lef $(TECH_LEF) --layers $(ECO_LAYERS)

metal-eco-check: $(ECO_DIR)/$(LEVEL).def
	$(METAL_ECO_CHECK) --revised $< 2>&1 | tee $(ECO_DIR)/metal_eco_check.log

# The check must refuse a revised layout with one base cell moved, one unrelated net rewired and
# one new wire of a changed net a single track from a clock net with double spacing
metal-eco-check-catches: $(ECO_DIR)/$(LEVEL).def
	python3 tests/metal_eco_bad.py --revised $< --changed-nets $(ECO_DIR)/changed_nets.txt \
	  --out $(ECO_DIR)/metal_eco_bad.def --names $(ECO_DIR)/metal_eco_bad.txt
	@if $(METAL_ECO_CHECK) --revised $(ECO_DIR)/metal_eco_bad.def > $(ECO_DIR)/metal_eco_bad_check.log 2>&1; then \
	  echo "FAIL: the metal ECO check passed a moved cell, a rewired net and a wire beside a clock net"; exit 1; \
	elif grep -q "^FAIL: cell $$(sed -n 1p $(ECO_DIR)/metal_eco_bad.txt) differs" $(ECO_DIR)/metal_eco_bad_check.log \
	    && grep -q "^FAIL: net $$(sed -n 2p $(ECO_DIR)/metal_eco_bad.txt) changed" $(ECO_DIR)/metal_eco_bad_check.log \
	    && grep -q "^FAIL: clock spacing: net $$(awk 'NR == 3 {print $$1 " " $$2 " .* from net " $$3 ", under"}' \
	      $(ECO_DIR)/metal_eco_bad.txt)" $(ECO_DIR)/metal_eco_bad_check.log; then \
	  grep "^FAIL" $(ECO_DIR)/metal_eco_bad_check.log; \
	  echo "PASS: the metal ECO check refuses a moved cell, a rewired net and a wire beside a clock net"; \
	else \
	  tail -20 $(ECO_DIR)/metal_eco_bad_check.log; \
	  echo "FAIL: the metal ECO check stopped without naming the cell, the net and the wire beside the clock net"; exit 1; \
	fi

# A revision: the sources with the patches of eco/ applied, synthesised, and the change made on
# the spare cells of the routed base, then the revision's own checks in folders of its own
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ROOT := $(LEVEL_DIR)/eco
ECO_SRC := $(ECO_ROOT)/src
ECO_FLOW := $(ECO_ROOT)/flow
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TB_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_TB_FILES))
ECO_SOURCES := $(DESIGN_JSON) $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tests/*.sv)
.PHONY: eco-sources eco-synth eco-layout eco-checks signoff-eco

eco-sources: $(ECO_SRC)/design.json
$(ECO_ROOT)/sources.sha: $(ECO_SOURCES) FORCE
	$(hash_inputs)
$(ECO_SRC)/design.json: $(ECO_ROOT)/sources.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(patch) &&) true
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $(DESIGN_JSON) > $@

eco-synth: $(ECO_SRC)/design.json
	$(MAKE) synth RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_ROOT)/synth

# The change on the base, and the files of the base that the revision's checks read
# The rule stands only in the base build, since the revision's checks run with FLOW_DIR at the revision.
eco-layout: $(ECO_FLOW)/final/$(LEVEL).def
ifneq ($(FLOW_DIR),$(ECO_FLOW))
$(ECO_FLOW)/final/$(LEVEL).def: $(FINAL_DIR)/$(LEVEL).def $(ECO_CHANGES) flow/metal_eco.tcl flow/metal_eco_route.tcl \
    flow/metal_eco_finish.tcl scripts/metal_eco_scratch.py scripts/metal_eco_splice.py scripts/check_metal_eco.py \
    tests/metal_eco_bad.py $(FLOW_COMMON)
	$(MAKE) -o $(FINAL_DIR)/$(LEVEL).def metal-eco metal-eco-check metal-eco-check-catches ECO_DIR=$(ECO_FLOW)/metal_eco
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/spares.txt $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/1_floorplan.def $(ECO_FLOW)/
	cp $(ECO_FLOW)/metal_eco/$(LEVEL).v $(@D)/$(LEVEL).v
	cp $(ECO_FLOW)/metal_eco/$(LEVEL).def $@
endif

ECO_MAKE = $(MAKE) -o $(ECO_FLOW)/finish.sha -o $(ECO_FLOW)/floorplan.sha FLOW_DIR=$(ECO_FLOW) \
  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_ROOT)/synth BENCH_TB_FILES="$(ECO_TB_FILES)" \
  XCHECK_FILES="$(ECO_SRC)/tests/xcheck_tb.sv $(ECO_RTL_FILES) $(sort $(wildcard models/*.v))" \
  XCHECK_DIR=$(ECO_ROOT)/xcheck SCAN_DIR=$(ECO_ROOT)/scan EQUIV_DIR=$(ECO_ROOT)/equiv \
  BENCH_SIM_DIR=$(ECO_ROOT)/bench_sim SPARE_CHANGES=$(ECO_CHANGES) ROUTE_LOGS=$(ECO_FLOW)/metal_eco/metal_eco_finish.log

# Picture of the change: the changed nets highlighted over the region that holds the used spares
# (the router's region of the change with a margin), and its copy in doc/
ECO_PICTURE_AREA ?= 145 40 216 82
.PHONY: eco-picture
$(ECO_FLOW)/final/$(LEVEL)_eco_change.png: $(ECO_FLOW)/final/$(LEVEL).def flow/eco_picture.tcl flow/settings.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_AREA="$(ECO_PICTURE_AREA)" CHANGED_NETS=$(ECO_FLOW)/metal_eco/changed_nets.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -gui flow/eco_picture.tcl
eco-picture: $(ECO_FLOW)/final/$(LEVEL)_eco_change.png
	cp $< doc/$(LEVEL)_eco_change.png

eco-checks: eco-synth eco-layout $(ECO_FLOW)/final/$(LEVEL)_eco_change.png
	$(ECO_MAKE) gds $(ECO_FLOW)/final/$(LEVEL)_routed.png route-check vt-mix hold-census check-spares check-pins \
	  scan-shift equiv xcheck bench-sim bench-sim-catches views-read
	$(foreach corner,slow fast,PATHS_CORNER=$(corner) PATHS_CHANGES=$(ECO_CHANGES) FLOW_DIR=$(ECO_FLOW) \
	  PATHS_REPORT=$(ECO_FLOW)/final/changed_paths_$(corner).rpt $(RUN_STAGE) scripts/changed_paths.tcl \
	  > $(ECO_FLOW)/changed_paths_$(corner).log 2>&1 && cat $(ECO_FLOW)/final/changed_paths_$(corner).rpt &&) true

# The revision alone from a clean build: the base, the change, its checks and its sign-off
signoff-eco: clean
	$(MAKE) layout
	$(MAKE) eco-checks
	signoff run signoff/lka_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Sign-off of the sources: lock, design, bench, mutants and coverage
SIGNOFF_THREADS ?= 6
.PHONY: signoff-sources early route-check route-check-catches vt-mix vt-mix-catches ci signoff clean

signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(LEVEL_DIR)/signoff_sources

# Constraints and taps on the placed layout
early: $(FLOW_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.def -j $(SIGNOFF_THREADS) --out $(LEVEL_DIR)/signoff_early

# Routed layout: router violations and slack, unless listed as open
ROUTE_LOGS ?= $(FLOW_DIR)/9_route.log $(FLOW_DIR)/9_eco.log
ROUTE_CHECK = python3 scripts/check_route.py --level $(LEVEL) --route-log $(ROUTE_LOGS) \
  --timing $(foreach run,$(TIMING_RUNS),$(FINAL_DIR)/timing_$(run).rpt)

route-check: timing-routed
	$(ROUTE_CHECK)

# The gate must reject negative slack that nothing lists
route-check-catches:
	@if python3 scripts/check_route.py --route-log tests/cases/route_bad/route.log \
	    --timing tests/cases/route_bad/timing_func_slow.rpt --pending /dev/null; then \
	  echo "FAIL: the route check passed negative slack"; exit 1; \
	else \
	  echo "PASS: the route check rejects negative slack"; \
	fi

# Vt mix by instance count on the routed layout
vt-mix: $(FINAL_DIR)/$(LEVEL).def
	python3 scripts/vt_mix.py $(FINAL_DIR)/$(LEVEL).def | tee $(FINAL_DIR)/vt_mix.rpt

vt-mix-catches:
	@if python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.def; then \
	  echo "FAIL: the Vt mix check passed an SLVT-heavy layout"; exit 1; \
	else \
	  echo "PASS: the Vt mix check rejects an SLVT-heavy layout"; \
	fi

# The test command
# Both levels run side by side, each one step at a time, and each level's output is printed
# when it ends.
CI_STEPS := signoff-sources layout check-floorplan check-floorplan-catches early route-check route-check-catches \
  equiv equiv-catches xcheck xcheck-catches scan-shift scan-shift-catches vt-mix vt-mix-catches \
  views-read views-read-catches clock-skew-catches macro-slew macro-slew-catches check-spares check-spares-catches \
  check-pins check-pins-catches bench-sim
.PHONY: ci-level $(addprefix ci-,$(LEVELS))
ci:
	$(MAKE) -j $(words $(LEVELS)) --output-sync=recurse $(addprefix ci-,$(LEVELS))
	@echo "ci: every step passed on $(LEVELS)"
$(addprefix ci-,$(LEVELS)): ci-%:
	$(MAKE) -j 1 LEVEL=$* ci-level
ci-level: $(CI_STEPS)
	@echo "ci: every step passed on $(LEVEL)"

# Every level from a clean build, then its own checks and its whole sign-off, one level at a time
# SIGNOFF_FLAGS passes --record or --release to the sign-off command.
SIGNOFF_FLAGS ?=
.PHONY: signoff-level
signoff:
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) signoff-level &&) true
signoff-level: clean
	$(MAKE) layout
	$(MAKE) route-check vt-mix hold-census check-spares check-pins ir-drop-shifted xcheck scan-shift equiv views-read macro-slew \
	  flat-top
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) integration-figures

clean:
	rm -rf $(LEVEL_DIR) build/signoff/$(LEVEL)

# Hand-off views: GDS, LEF abstract, Liberty per mode and corner, netlist, SPEF, SDC
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_RUNS := func_slow func_fast shift_slow shift_fast
VIEW_READ_DIR := $(VIEWS_DIR)/read
VIEW_BAD_DIR := $(VIEWS_DIR)/read_bad
.PHONY: views views-read views-read-catches

# Each session also writes what its mode and corner own: LEF, netlist, SPEF, SDC, boundary report.
$(VIEWS_DIR)/$(LEVEL)_%.lib: $(FINAL_DIR)/$(LEVEL).def flow/views.tcl $(FLOW_COMMON)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/views_$*.log

views: gds $(foreach run,$(VIEW_RUNS),$(VIEWS_DIR)/$(LEVEL)_$(run).lib)
	cp $(FINAL_DIR)/$(LEVEL).gds $(VIEWS_DIR)/$(LEVEL).gds
	@ls -l $(VIEWS_DIR)

# Read the views as a top would: the abstract in an empty floorplan, the netlist with each SPEF,
# the netlist timed alone with and without the common clock path credit, and each timing model
# in a top with the specification's drivers and budgets, held to the netlist timed alone
READ_LEF = VIEW_LEF=$(1) VIEW_WORK=$(2) $(RUN_STAGE) scripts/read_lef_top.tcl
READ_LIBERTY = VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(3) VIEW_BOUNDARY=$(VIEWS_DIR)/$(LEVEL)_$(2)_boundary.rpt \
  VIEW_NETLIST=$(VIEWS_DIR)/$(LEVEL).v VIEW_WORK=$(4) $(RUN_STAGE) scripts/read_liberty_top.tcl
READ_BLOCK = VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEWS_DIR)/$(LEVEL)_$(2).spef VIEW_CRPR=$(3) \
  VIEW_NETLIST=$(VIEWS_DIR)/$(LEVEL).v VIEW_WORK=$(4) $(RUN_STAGE) scripts/read_liberty_top.tcl
CHECK_SPEF = VIEW_CORNER=$(1) VIEW_NETLIST=$(2) VIEW_SPEF=$(3) VIEW_DEF=$(FINAL_DIR)/$(LEVEL).def \
  $(RUN_STAGE) scripts/check_spef.tcl

views-read: views
	rm -rf $(VIEW_READ_DIR)
	@mkdir -p $(VIEW_READ_DIR)
	$(call READ_LEF,$(VIEWS_DIR)/$(LEVEL).lef,$(VIEW_READ_DIR)) 2>&1 | tee $(VIEW_READ_DIR)/lef.log
	$(foreach corner,slow fast,$(call CHECK_SPEF,$(corner),$(VIEWS_DIR)/$(LEVEL).v,$(VIEWS_DIR)/$(LEVEL)_$(corner).spef) \
	  2>&1 | tee $(VIEW_READ_DIR)/spef_$(corner).log &&) true
	$(foreach run,$(VIEW_RUNS),$(foreach crpr,1 0,$(call READ_BLOCK,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(crpr),$(VIEW_READ_DIR)) \
	  2>&1 | tee $(VIEW_READ_DIR)/block_$(run)_$(crpr).log &&)) true
	$(foreach run,$(VIEW_RUNS),$(call READ_LIBERTY,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(VIEWS_DIR)/$(LEVEL)_$(run).lib,$(VIEW_READ_DIR)) \
	  2>&1 | tee $(VIEW_READ_DIR)/liberty_$(run).log &&) true
	@echo "views-read: every reader passed"

# Each reader must reject a view with one fault: a west pin moved to the north edge, a model
# without the arcs of win_tready, a model written without the derates on its clock-to-output
# arcs, a SPEF without one loaded net. The abstract must not be opened over a keep-out that
# holds a macro.
views-read-catches: views $(FLOW_DIR)/1_floorplan.def
	rm -rf $(VIEW_BAD_DIR)
	@mkdir -p $(VIEW_BAD_DIR)
	$(RUN_STAGE) tests/floorplan_bad.tcl > $(VIEW_BAD_DIR)/floorplan_bad.log 2>&1
	@if VIEW_DEF=$(FLOW_DIR)/floorplan_bad.def VIEW_DIR=$(VIEW_BAD_DIR) VIEW_MODE=func VIEW_CORNER=slow \
	    $(RUN_STAGE) flow/views.tcl > $(VIEW_BAD_DIR)/views.log 2>&1; then \
	  echo "FAIL: the views opened the abstract over a keep-out that holds a macro"; exit 1; \
	elif grep -q "views: the keep-out holds [1-9]" $(VIEW_BAD_DIR)/views.log; then \
	  grep "views: the keep-out" $(VIEW_BAD_DIR)/views.log; echo "PASS: the views refuse to open a keep-out that holds a macro"; \
	else \
	  tail -20 $(VIEW_BAD_DIR)/views.log; echo "FAIL: the views stopped without naming the keep-out"; exit 1; \
	fi
	awk '/^  PIN win_tvalid/ {pin = 1} pin && /^ *RECT / && !done {print "        RECT  100 202.9 100.1 203.04 ;"; done = 1; next} {print}' \
	  $(VIEWS_DIR)/$(LEVEL).lef > $(VIEW_BAD_DIR)/$(LEVEL).lef
	@if $(call READ_LEF,$(VIEW_BAD_DIR)/$(LEVEL).lef,$(VIEW_BAD_DIR)) > $(VIEW_BAD_DIR)/lef.log 2>&1; then \
	  echo "FAIL: the abstract reader passed a pin on the wrong edge"; exit 1; \
	elif grep -q "^FAIL: .*win_tvalid (north" $(VIEW_BAD_DIR)/lef.log; then \
	  grep "^FAIL" $(VIEW_BAD_DIR)/lef.log; echo "PASS: the abstract reader rejects the moved pin"; \
	else \
	  tail -20 $(VIEW_BAD_DIR)/lef.log; echo "FAIL: the abstract reader stopped without naming the moved pin"; exit 1; \
	fi
	awk '/pin\("win_tready"\)/ {pin = 1} pin && /timing\(\)/ {skip = 1; depth = 0} \
	  skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0 && /\}/) skip = 0; next} \
	  pin && /^    \}$$/ {pin = 0} {print}' $(VIEWS_DIR)/$(LEVEL)_func_slow.lib > $(VIEW_BAD_DIR)/$(LEVEL)_func_slow.lib
	$(foreach crpr,1 0,$(call READ_BLOCK,func,slow,$(crpr),$(VIEW_BAD_DIR)) > $(VIEW_BAD_DIR)/block_func_slow_$(crpr).log 2>&1 &&) true
	@if $(call READ_LIBERTY,func,slow,$(VIEW_BAD_DIR)/$(LEVEL)_func_slow.lib,$(VIEW_BAD_DIR)) > $(VIEW_BAD_DIR)/liberty.log 2>&1; then \
	  echo "FAIL: the timing model reader passed a model without the arcs of win_tready"; exit 1; \
	elif grep -q "^window .*output.*unconstrained: 1" $(VIEW_BAD_DIR)/liberty.log; then \
	  grep "unconstrained" $(VIEW_BAD_DIR)/liberty.log; echo "PASS: the timing model reader rejects the model"; \
	else \
	  tail -20 $(VIEW_BAD_DIR)/liberty.log; echo "FAIL: the timing model reader stopped without naming win_tready"; exit 1; \
	fi
	@mkdir -p $(VIEW_BAD_DIR)/underated
	VIEW_DERATES=0 VIEW_DIR=$(VIEW_BAD_DIR)/underated VIEW_MODE=func VIEW_CORNER=slow \
	  $(RUN_STAGE) flow/views.tcl > $(VIEW_BAD_DIR)/underated/views.log 2>&1
	@if $(call READ_LIBERTY,func,slow,$(VIEW_BAD_DIR)/underated/$(LEVEL)_func_slow.lib,$(VIEW_BAD_DIR)) > $(VIEW_BAD_DIR)/underated/liberty.log 2>&1; then \
	  echo "FAIL: the timing model reader passed a model without the derates"; exit 1; \
	elif grep -q "^result .*output .*setup .*FAIL, optimistic" $(VIEW_BAD_DIR)/underated/liberty.log; then \
	  grep "FAIL" $(VIEW_BAD_DIR)/underated/liberty.log; echo "PASS: the timing model reader rejects the model without the derates"; \
	else \
	  tail -30 $(VIEW_BAD_DIR)/underated/liberty.log; echo "FAIL: the timing model reader stopped without naming the optimistic outputs"; exit 1; \
	fi
	awk '/^\*D_NET/ && !done {seen++; if (seen == 100) {skip = 1; done = 1}} skip && /^\*END/ {skip = 0; next} !skip {print}' \
	  $(VIEWS_DIR)/$(LEVEL)_slow.spef > $(VIEW_BAD_DIR)/$(LEVEL)_slow.spef
	@if $(call CHECK_SPEF,slow,$(VIEWS_DIR)/$(LEVEL).v,$(VIEW_BAD_DIR)/$(LEVEL)_slow.spef) > $(VIEW_BAD_DIR)/spef.log 2>&1; then \
	  echo "FAIL: the SPEF check passed a SPEF without one net"; exit 1; \
	elif grep -q "^FAIL: parasitics on every loaded net .*(1 loaded nets without" $(VIEW_BAD_DIR)/spef.log; then \
	  grep "^FAIL" $(VIEW_BAD_DIR)/spef.log; echo "PASS: the SPEF check rejects the SPEF"; \
	else \
	  tail -20 $(VIEW_BAD_DIR)/spef.log; echo "FAIL: the SPEF check stopped without naming the net"; exit 1; \
	fi

# Figures of the integration notes from this level's reports, as tables to paste
# It reads the reports as they stand and runs none of the targets that make them.
.PHONY: integration-figures
integration-figures: $(FLOW_DIR)/integration_figures.rst
$(FLOW_DIR)/integration_figures.rst: scripts/integration_figures.py FORCE
	python3 scripts/integration_figures.py $(FLOW_DIR) $(LEVEL) > $@
	@echo "integration-figures: wrote $@"

# Supply feed points of the drop check, from the die and the M9 straps (committed; redo when either moves)
.PHONY: bumps
bumps: $(FLOW_DIR)/2_pdn.def
	python3 scripts/bump_sources.py $(FLOW_DIR)/2_pdn.def signoff/$(LEVEL).bumps.toml

# Equivalence of the last netlist with the RTL
EQUIV_DIR := $(LEVEL_DIR)/equiv
EQUIV_NETLIST ?= $(FINAL_DIR)/$(LEVEL).v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages

.PHONY: equiv equiv-catches

equiv:
	@mkdir -p $(EQUIV_DIR)
	$(EQUIV_CHECK) $(LEVEL) $(EQUIV_NETLIST) $(EQUIV_DIR)/check $(EQUIV_STAGES) $(RTL_FILES) 2>&1 | tee $(EQUIV_DIR)/check.log

# The equivalence check must reject the netlist with one gate before the AHB read data changed
equiv-catches:
	@mkdir -p $(EQUIV_DIR)
	tclsh tests/equiv_bad.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/$(LEVEL)_bad.v $(HIERARCHY_PREFIX)
	@echo "equiv-catches: checking $(EQUIV_DIR)/$(LEVEL)_bad.v"
	@$(EQUIV_CHECK) $(LEVEL) $(EQUIV_DIR)/$(LEVEL)_bad.v $(EQUIV_DIR)/catches $(EQUIV_STAGES) $(RTL_FILES) \
	    > $(EQUIV_DIR)/catches.log 2>&1; status=$$?; \
	grep "^equiv:" $(EQUIV_DIR)/catches.log; \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL: the equivalence check passed a netlist with a changed gate"; exit 1; \
	elif [ $$status -eq 1 ] && grep -q "^equiv: FAIL: .* differs from the RTL" $(EQUIV_DIR)/catches.log; then \
	  echo "PASS: the equivalence check rejects the changed netlist"; \
	else \
	  echo "FAIL: the equivalence check gave no verdict on the changed netlist"; exit 1; \
	fi
