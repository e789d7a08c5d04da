# lka build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILES := constraints/lka_common.sdc constraints/lka_func.sdc constraints/lka_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl $(SDC_FILES)
SYNTH_DIR := build/synth
FLOW_DIR := build/flow

.PHONY: synth floorplan pdn scan global place report check-floorplan check-floorplan-catches FORCE

# Stage hashes
# A stage's .sha file holds the hashes of its inputs and is rewritten only when they change,
# so a stage runs again on a change of content, not of time stamps.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(SYNTH_DIR)/lka.v
$(SYNTH_DIR)/synth.sha: tools/synth.tcl $(SDC_FILES) $(RTL_FILES) FORCE
	$(hash_inputs)
$(SYNTH_DIR)/lka.v: $(SYNTH_DIR)/synth.sha
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	$(SYNTHESIZE) $(SYNTH_DIR) constraints/lka_func.sdc $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@touch $@

# Floorplan
floorplan: $(FLOW_DIR)/1_floorplan.def
$(FLOW_DIR)/floorplan.sha: $(SYNTH_DIR)/lka.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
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

# Repair and detailed placement
place: $(FLOW_DIR)/5_place.def
$(FLOW_DIR)/place.sha: $(FLOW_DIR)/4_global.def flow/repair.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/5_place.def: $(FLOW_DIR)/place.sha
	$(RUN_STAGE) flow/repair.tcl 2>&1 | tee $(FLOW_DIR)/5_place.log

# Timing at placement
report: $(FLOW_DIR)/timing_place.rpt
$(FLOW_DIR)/report.sha: $(FLOW_DIR)/5_place.def flow/report.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(FLOW_DIR)/timing_place.rpt: $(FLOW_DIR)/report.sha
	$(RUN_STAGE) flow/report.tcl 2>&1 | tee $(FLOW_DIR)/report.log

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

FORCE:
