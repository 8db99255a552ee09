# Havre-GBB implementation flow, partition gbb_corr first, then the top havre_gbb

SHELL := /bin/bash
THREADS ?= 8
BUILD ?= build
RTL ?= rtl
CLOCK_PERIOD_PS ?= 8333

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export THREADS CLOCK_PERIOD_PS

STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys -q -c

# Sources per level
gbb_corr_RTL := $(RTL)/gbb_pkg.sv $(RTL)/gbb_icg.sv $(sort $(wildcard $(RTL)/gbb_corr*.sv))
havre_gbb_RTL := $(RTL)/gbb_pkg.sv $(sort $(filter-out $(RTL)/gbb_pkg.sv $(RTL)/gbb_corr%,$(wildcard $(RTL)/*.sv)))

# Settings per level
gbb_corr_SDC ?= constraints/gbb_corr.flow.sdc
havre_gbb_SDC ?= constraints/havre_gbb.flow.sdc
gbb_corr_CHAINS := 3
havre_gbb_CHAINS := 8
gbb_corr_SIGNAL_LAYER := Metal4
havre_gbb_SIGNAL_LAYER := Metal5
gbb_corr_DENSITY := 0.65
havre_gbb_DENSITY := 0.60
gbb_corr_TIMING_DRIVEN := 1
havre_gbb_TIMING_DRIVEN := 0

FLOW_COMMON := flow/kit.tcl flow/open.tcl flow/timing.tcl flow/stage.sh
CORR := $(BUILD)/gbb_corr
TOP := $(BUILD)/havre_gbb

# Stage environment for level $(1)
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_SDC=$($(1)_SDC) \
  SCAN_CHAINS=$($(1)_CHAINS) TOP_SIGNAL_LAYER=$($(1)_SIGNAL_LAYER) \
  PLACE_DENSITY=$($(1)_DENSITY) TIMING_DRIVEN=$($(1)_TIMING_DRIVEN) CORR_DIR=$(CORR)

.PHONY: all pictures ci-corr ci-top synth-corr floorplan-corr scan-corr pdn-corr place-corr check-corr views-corr \
  synth-top floorplan-top scan-top pdn-top place-top check-top clean FORCE

all: ci-corr ci-top

ci-corr: check-corr
ci-top: check-top

synth-corr: $(CORR)/synth.stamp
floorplan-corr: $(CORR)/floorplan.stamp
scan-corr: $(CORR)/scan.stamp
pdn-corr: $(CORR)/pdn.stamp
place-corr: $(CORR)/place.stamp
check-corr: $(CORR)/check.stamp
views-corr: $(CORR)/views.stamp

synth-top: $(TOP)/synth.stamp
floorplan-top: $(TOP)/floorplan.stamp
scan-top: $(TOP)/scan.stamp
pdn-top: $(TOP)/pdn.stamp
place-top: $(TOP)/place.stamp
check-top: $(TOP)/check.stamp

# Synthesis
# The top reads the partition's netlist for its ports, its views for the
# floorplan, and its placed cell area for the utilization check
$(TOP)/synth.stamp: $(CORR)/synth.stamp
$(TOP)/floorplan.stamp: $(CORR)/views.stamp
$(TOP)/check.stamp: $(CORR)/check.stamp

$(BUILD)/%/synth.stamp: FORCE
	@mkdir -p $(BUILD)/$*
	@$(STAGE) $@ $(BUILD)/$*/synth.log "$($*_RTL) flow/synth.tcl flow/kit.tcl $(if $(filter havre_gbb,$*),$(CORR)/synth.v)" \
	  env LEVEL=$* OUT_DIR=$(BUILD)/$* CORR_DIR=$(CORR) RTL_FILES="$($*_RTL)" $(YOSYS) flow/synth.tcl
	@grep -h -E "cells$$|Chip area" $(BUILD)/$*/synth_logic_stat.txt | sed 's/^ */synth: $* logic without buffers and ties: /'

# Floorplan, scan replacement, grid and placement
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.stamp FORCE
	@$(STAGE) $@ $(BUILD)/$*/floorplan.log "$(BUILD)/$*/synth.v $($*_SDC) flow/floorplan_$*.tcl $(FLOW_COMMON) $(if $(filter havre_gbb,$*),$(CORR)/views.stamp)" \
	  env $(call stage_env,$*) $(OPENROAD) flow/floorplan_$*.tcl
	@grep -h "^floorplan:" $(BUILD)/$*/floorplan.log

$(BUILD)/%/scan.stamp: $(BUILD)/%/floorplan.stamp FORCE
	@$(STAGE) $@ $(BUILD)/$*/scan.log "$(BUILD)/$*/floorplan.odb flow/scan.tcl $(FLOW_COMMON)" \
	  env $(call stage_env,$*) $(OPENROAD) flow/scan.tcl
	@grep -h "^scan:" $(BUILD)/$*/scan.log

$(BUILD)/%/pdn.stamp: $(BUILD)/%/scan.stamp FORCE
	@$(STAGE) $@ $(BUILD)/$*/pdn.log "$(BUILD)/$*/scan.odb flow/pdn_$*.tcl $(FLOW_COMMON)" \
	  env $(call stage_env,$*) $(OPENROAD) flow/pdn_$*.tcl

$(BUILD)/%/place.stamp: $(BUILD)/%/pdn.stamp FORCE
	@$(STAGE) $@ $(BUILD)/$*/place.log "$(BUILD)/$*/pdn.odb flow/place.tcl $(FLOW_COMMON)" \
	  env $(call stage_env,$*) $(OPENROAD) flow/place.tcl
	@grep -h "^place:" $(BUILD)/$*/place.log

# Flow checks on the placed database
$(BUILD)/%/check.stamp: $(BUILD)/%/place.stamp FORCE
	@$(STAGE) $@ $(BUILD)/$*/check.log "$(BUILD)/$*/place.odb $($*_SDC) flow/check_flow.tcl flow/check_floorplan.tcl $(FLOW_COMMON)" \
	  env $(call stage_env,$*) $(OPENROAD) flow/check_flow.tcl
	@grep -h -E "^check" $(BUILD)/$*/check.log

# Partition views for the top: abstract LEF and one Liberty per corner,
# each corner in a session of its own
$(CORR)/views.stamp: $(CORR)/place.stamp FORCE
	@$(STAGE) $@ $(CORR)/views.log "$(CORR)/place.odb flow/views.tcl $(FLOW_COMMON)" \
	  bash -c 'for corner in slow fast; do env $(call stage_env,gbb_corr) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done'

# Layout pictures of the placed levels
pictures: $(CORR)/place.png $(TOP)/place.png

$(BUILD)/%/place.png: $(BUILD)/%/place.stamp FORCE
	@$(STAGE) $(BUILD)/$*/picture.stamp $(BUILD)/$*/picture.log "$(BUILD)/$*/place.def flow/picture.py" \
	  klayout -zz -r flow/picture.py -rd def=$(BUILD)/$*/place.def -rd png=$@ $(if $(filter havre_gbb,$*),-rd block_lef=$(CORR)/gbb_corr.lef)

clean:
	rm -rf $(CORR) $(TOP)

FORCE:

# Test cases from the reference model
.PHONY: cases model-test
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

include make/ci.mk
