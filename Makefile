# Havre-GBB implementation flow, partition gbb_corr first, then the top havre_gbb

SHELL := /bin/bash
# Threads per level, fixed so that runs repeat exactly; the two levels can run side by side
gbb_corr_THREADS ?= 6
havre_gbb_THREADS ?= 8
BUILD ?= build
RTL ?= rtl
CLOCK_PERIOD_PS ?= 8333

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export CLOCK_PERIOD_PS

STAGE := flow/stage.sh
openroad = THREADS=$($(1)_THREADS) openroad -exit -no_init -threads $($(1)_THREADS)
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
havre_gbb_TIMING_DRIVEN := 1

FLOW_COMMON := flow/kit.tcl flow/open.tcl flow/timing.tcl flow/parasitics.tcl flow/stage.sh $(wildcard flow/rc/*.layer_rc)
CORR := $(BUILD)/gbb_corr
TOP := $(BUILD)/havre_gbb

# Stage environment for level $(1)
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_SDC=$($(1)_SDC) \
  SCAN_CHAINS=$($(1)_CHAINS) TOP_SIGNAL_LAYER=$($(1)_SIGNAL_LAYER) \
  PLACE_DENSITY=$($(1)_DENSITY) TIMING_DRIVEN=$($(1)_TIMING_DRIVEN) CORR_DIR=$(CORR) CORR_VIEWS=$(CORR)/place_views

SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

.PHONY: all pictures ci-corr ci-top synth-corr floorplan-corr scan-corr pdn-corr place-corr check-corr views-corr \
  cts-corr grt-corr route-corr eco-corr final-corr handoff-corr gds-corr cts-top grt-top route-top eco-top final-top gds-top \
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
cts-corr: $(CORR)/cts.stamp
grt-corr: $(CORR)/grt.stamp
route-corr: $(CORR)/route.stamp
eco-corr: $(CORR)/eco.stamp
final-corr: $(CORR)/final.stamp
handoff-corr: $(CORR)/handoff.stamp
gds-corr: $(CORR)/gds.stamp

synth-top: $(TOP)/synth.stamp
floorplan-top: $(TOP)/floorplan.stamp
scan-top: $(TOP)/scan.stamp
pdn-top: $(TOP)/pdn.stamp
place-top: $(TOP)/place.stamp
check-top: $(TOP)/check.stamp
cts-top: $(TOP)/cts.stamp
grt-top: $(TOP)/grt.stamp
route-top: $(TOP)/route.stamp
eco-top: $(TOP)/eco.stamp
final-top: $(TOP)/final.stamp
gds-top: $(TOP)/gds.stamp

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
	  env $(call stage_env,$*) $(call openroad,$*) flow/floorplan_$*.tcl
	@grep -h "^floorplan:" $(BUILD)/$*/floorplan.log

$(BUILD)/%/scan.stamp: $(BUILD)/%/floorplan.stamp FORCE
	@$(STAGE) $@ $(BUILD)/$*/scan.log "$(BUILD)/$*/floorplan.odb $($*_SDC) flow/scan.tcl $(FLOW_COMMON)" \
	  env $(call stage_env,$*) $(call openroad,$*) flow/scan.tcl
	@grep -h "^scan:" $(BUILD)/$*/scan.log

$(BUILD)/%/pdn.stamp: $(BUILD)/%/scan.stamp FORCE
	@$(STAGE) $@ $(BUILD)/$*/pdn.log "$(BUILD)/$*/scan.odb $($*_SDC) flow/pdn_$*.tcl $(FLOW_COMMON)" \
	  env $(call stage_env,$*) $(call openroad,$*) flow/pdn_$*.tcl

$(BUILD)/%/place.stamp: $(BUILD)/%/pdn.stamp FORCE
	@$(STAGE) $@ $(BUILD)/$*/place.log "$(BUILD)/$*/pdn.odb $($*_SDC) flow/place.tcl flow/stitch.tcl flow/forwarded_clock.tcl flow/reset_tree.tcl $(FLOW_COMMON) $(if $(filter havre_gbb,$*),$(CORR)/scan_chains.txt)" \
	  env $(call stage_env,$*) $(call openroad,$*) flow/place.tcl
	@grep -h "^place:" $(BUILD)/$*/place.log

# Flow checks on the placed database
$(BUILD)/%/check.stamp: $(BUILD)/%/place.stamp FORCE
	@$(STAGE) $@ $(BUILD)/$*/check.log "$(BUILD)/$*/place.odb $($*_SDC) flow/check_flow.tcl flow/check_floorplan.tcl $(FLOW_COMMON)" \
	  env $(call stage_env,$*) $(call openroad,$*) flow/check_flow.tcl
	@grep -h -E "^check" $(BUILD)/$*/check.log

# Partition views, each corner in a session of its own. The placed views
# serve the top's floorplan and placement; the routed ones, with their
# parasitics, are the hand-off that the top's final timing and sign-off read.
$(CORR)/views.stamp: $(CORR)/place.stamp FORCE
	@$(STAGE) $@ $(CORR)/views.log "$(CORR)/place.odb $(gbb_corr_SDC) flow/views.tcl $(FLOW_COMMON)" \
	  bash -c 'for corner in slow fast; do env $(call stage_env,gbb_corr) VIEW_DB=$(CORR)/place.odb VIEW_DIR=$(CORR)/place_views VIEW_CORNER=$$corner $(call openroad,gbb_corr) flow/views.tcl || exit 1; done'

$(CORR)/handoff.stamp: $(CORR)/final.stamp FORCE
	@$(STAGE) $@ $(CORR)/handoff.log "$(CORR)/final.odb $(CORR)/final.slow.spef $(CORR)/final.typ.spef $(CORR)/final.fast.spef $(gbb_corr_SDC) flow/views.tcl $(FLOW_COMMON)" \
	  bash -c 'for corner in slow typ fast; do env $(call stage_env,gbb_corr) VIEW_DB=$(CORR)/final.odb VIEW_SPEF=$(CORR)/final.$$corner.spef VIEW_DIR=$(CORR) VIEW_CORNER=$$corner $(call openroad,gbb_corr) flow/views.tcl || exit 1; done'

# Clock trees, global routing, detailed routing and the final files
$(BUILD)/%/cts.stamp: $(BUILD)/%/place.stamp FORCE
	@$(STAGE) $@ $(BUILD)/$*/cts.log "$(BUILD)/$*/place.odb $($*_SDC) flow/cts.tcl flow/forwarded_clock.tcl $(FLOW_COMMON)" \
	  env $(call stage_env,$*) $(call openroad,$*) flow/cts.tcl
	@grep -h "^cts:" $(BUILD)/$*/cts.log

$(BUILD)/%/grt.stamp: $(BUILD)/%/cts.stamp FORCE
	@$(STAGE) $@ $(BUILD)/$*/grt.log "$(BUILD)/$*/cts.odb $($*_SDC) flow/route.tcl flow/forwarded_clock.tcl flow/edge_diodes.tcl $(FLOW_COMMON)" \
	  env $(call stage_env,$*) $(call openroad,$*) flow/route.tcl
	@grep -h "^grt:" $(BUILD)/$*/grt.log

$(BUILD)/%/route.stamp: $(BUILD)/%/grt.stamp FORCE
	@$(STAGE) $@ $(BUILD)/$*/route.log "$(BUILD)/$*/grt.odb flow/droute.tcl flow/antenna_repair.tcl $(FLOW_COMMON)" \
	  env $(call stage_env,$*) $(call openroad,$*) flow/droute.tcl
	@grep -h -E "^droute:|DRT-0199|Total wire length =" $(BUILD)/$*/route.log | tail -n 3

# ECO rounds on the routed database. Each reads the previous database's
# extraction, one SPEF per corner with signoff's factors, loads the typical corner
# too (clock-pin slew) and the partition's routed views, as signoff does, and repairs
# to the margins in flow/eco.tcl. A round that finds nothing to repair copies its
# input. The die has two rounds, since each round routes nets again, and then the
# scripted resize and useful skew below.
ECO_ENV = FLOW_CORNERS="slow typ fast" $(if $(filter havre_gbb,$(1)),CORR_VIEWS=$(CORR))
ECO_INPUTS = $(BUILD)/$(1)/$(2).odb $($(1)_SDC) flow/eco_extract.tcl flow/eco.tcl flow/antenna_repair.tcl flow/edge_diodes.tcl flow/parasitics.tcl flow/forwarded_clock.tcl \
  $(FLOW_COMMON) $(if $(filter havre_gbb,$(1)),$(CORR)/handoff.stamp)
eco_command = bash -c 'env $(call stage_env,$(1)) ECO_FROM=$(2) $(call openroad,$(1)) flow/eco_extract.tcl && \
  env $(call stage_env,$(1)) $(call ECO_ENV,$(1)) ECO_FROM=$(2) ECO_TO=$(3) $(call openroad,$(1)) flow/eco.tcl'

$(CORR)/eco.stamp: $(CORR)/route.stamp FORCE
	@$(STAGE) $@ $(CORR)/eco.log "$(call ECO_INPUTS,gbb_corr,route)" $(call eco_command,gbb_corr,route,eco)
	@grep -h -E "^eco" $(CORR)/eco.log

$(TOP)/eco.stamp: $(TOP)/route.stamp $(CORR)/handoff.stamp FORCE
	@$(STAGE) $@ $(TOP)/eco.log "$(call ECO_INPUTS,havre_gbb,route)" $(call eco_command,havre_gbb,route,eco)
	@grep -h -E "^eco" $(TOP)/eco.log

$(TOP)/eco2.stamp: $(TOP)/eco.stamp FORCE
	@$(STAGE) $@ $(TOP)/eco2.log "$(call ECO_INPUTS,havre_gbb,eco)" $(call eco_command,havre_gbb,eco,eco2)
	@grep -h -E "^eco" $(TOP)/eco2.log

# The last violations by a scripted ECO on the second round's database: the cells on
# the paths still under the setup margin whose own delay is large get stronger
# masters in place, read on that database's own extraction, with no repair in the
# session (flow/eco_resize.tcl). A third round of flow/eco.tcl crashed in run r17
# (signal 11 in the global router's net update under a pin swap), as a fourth had
# in run r16.
$(TOP)/eco3.stamp: $(TOP)/eco2.stamp FORCE
	@$(STAGE) $@ $(TOP)/eco3.log "$(TOP)/eco2.odb $(havre_gbb_SDC) flow/eco_extract.tcl flow/eco_resize.tcl flow/eco_route.tcl flow/antenna_repair.tcl flow/edge_diodes.tcl flow/forwarded_clock.tcl $(FLOW_COMMON) $(CORR)/handoff.stamp" \
	  bash -c 'env $(call stage_env,havre_gbb) ECO_FROM=eco2 $(call openroad,havre_gbb) flow/eco_extract.tcl && \
	  env $(call stage_env,havre_gbb) $(call ECO_ENV,havre_gbb) ECO_FROM=eco2 ECO_TO=eco3 $(call openroad,havre_gbb) flow/eco_resize.tcl'
	@grep -h -E "^eco" $(TOP)/eco3.log

# The same resize once more on eco3's own extraction, since routing the resized
# cells' nets again moves setup (run r19: +0.101 ns on eco2's wires, -0.011 ns on
# the final extraction). With setup over the margin it copies its input.
$(TOP)/eco4.stamp: $(TOP)/eco3.stamp FORCE
	@$(STAGE) $@ $(TOP)/eco4.log "$(TOP)/eco3.odb $(havre_gbb_SDC) flow/eco_extract.tcl flow/eco_resize.tcl flow/eco_route.tcl flow/antenna_repair.tcl flow/edge_diodes.tcl flow/forwarded_clock.tcl $(FLOW_COMMON) $(CORR)/handoff.stamp" \
	  bash -c 'env $(call stage_env,havre_gbb) ECO_FROM=eco3 $(call openroad,havre_gbb) flow/eco_extract.tcl && \
	  env $(call stage_env,havre_gbb) $(call ECO_ENV,havre_gbb) ECO_FROM=eco3 ECO_TO=eco4 $(call openroad,havre_gbb) flow/eco_resize.tcl'
	@grep -h -E "^eco" $(TOP)/eco4.log

# Useful skew for the registers still under the setup margin: a buffer or delay cell
# between each one's clock net and clock pin, read on eco4's own extraction
# (flow/eco_skew.tcl). With setup over the margin it copies its input.
$(TOP)/eco5.stamp: $(TOP)/eco4.stamp FORCE
	@$(STAGE) $@ $(TOP)/eco5.log "$(TOP)/eco4.odb $(havre_gbb_SDC) flow/eco_extract.tcl flow/eco_skew.tcl flow/eco_route.tcl flow/antenna_repair.tcl flow/edge_diodes.tcl flow/forwarded_clock.tcl $(FLOW_COMMON) $(CORR)/handoff.stamp" \
	  bash -c 'env $(call stage_env,havre_gbb) ECO_FROM=eco4 $(call openroad,havre_gbb) flow/eco_extract.tcl && \
	  env $(call stage_env,havre_gbb) $(call ECO_ENV,havre_gbb) ECO_FROM=eco4 ECO_TO=eco5 $(call openroad,havre_gbb) flow/eco_skew.tcl'
	@grep -h -E "^eco" $(TOP)/eco5.log

$(TOP)/final.stamp: $(TOP)/eco5.stamp $(CORR)/handoff.stamp FORCE
	@$(STAGE) $@ $(TOP)/final.log "$(TOP)/eco5.odb $(havre_gbb_SDC) flow/final.tcl flow/parasitics.tcl flow/forwarded_clock.tcl flow/pad_straps.tcl flow/edge_diodes.tcl $(FLOW_COMMON) $(CORR)/handoff.stamp" \
	  env $(call stage_env,havre_gbb) CORR_VIEWS=$(CORR) FLOW_CORNERS="slow typ fast" FINAL_FROM=eco5 $(call openroad,havre_gbb) flow/final.tcl
	@grep -h "^final:" $(TOP)/final.log

$(CORR)/final.stamp: $(CORR)/eco.stamp FORCE
	@$(STAGE) $@ $(CORR)/final.log "$(CORR)/eco.odb $(gbb_corr_SDC) flow/final.tcl flow/parasitics.tcl flow/forwarded_clock.tcl $(FLOW_COMMON)" \
	  env $(call stage_env,gbb_corr) FLOW_CORNERS="slow typ fast" $(call openroad,gbb_corr) flow/final.tcl
	@grep -h "^final:" $(CORR)/final.log

# GDS: the partition's layout, and the die with the partition inside,
# sealed and filled
$(CORR)/gds.stamp: $(CORR)/final.stamp FORCE
	@$(STAGE) $@ $(CORR)/gds.log "$(CORR)/final.def flow/gds.py" \
	  klayout -zz -r flow/gds.py -rd top=gbb_corr -rd def_file=$(CORR)/final.def -rd out_file=$(CORR)/final.gds
	@grep -h "^gds:" $(CORR)/gds.log

KLAYOUT_KIT := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
$(TOP)/gds.stamp: $(TOP)/final.stamp $(CORR)/gds.stamp FORCE
	@$(STAGE) $@ $(TOP)/gds.log "$(TOP)/final.def flow/gds.py flow/seal_fill.py $(CORR)/final.gds $(CORR)/gbb_corr.lef" \
	  bash -c '$(KLAYOUT_KIT) -r flow/gds.py -rd top=havre_gbb -rd def_file=$(TOP)/final.def -rd out_file=$(TOP)/stream.gds \
	    -rd sram_masters="$(SRAM_MASTERS)" -rd block_lef=$(CORR)/gbb_corr.lef -rd block_gds=$(CORR)/final.gds && \
	    $(KLAYOUT_KIT) -r flow/seal_fill.py -rd input=$(TOP)/stream.gds -rd output=$(TOP)/final.gds -rd def=$(TOP)/final.def'
	@grep -h -E "^gds:|^seal_fill: .*(lowest window|wrote)" $(TOP)/gds.log

# Feed points of the die's supplies for signoff, from the final database
.PHONY: power-sources
power-sources: $(TOP)/final.stamp
	env $(call stage_env,havre_gbb) SOURCES_DB=$(TOP)/final.odb SOURCES_OUT=signoff/havre_gbb.sources.toml $(call openroad,havre_gbb) flow/power_sources.tcl

# Layout pictures of the placed levels
pictures: $(CORR)/place.png $(TOP)/place.png

$(BUILD)/%/place.png: $(BUILD)/%/place.stamp FORCE
	@$(STAGE) $(BUILD)/$*/picture.stamp $(BUILD)/$*/picture.log "$(BUILD)/$*/place.def flow/picture.py" \
	  klayout -zz -r flow/picture.py -rd def=$(BUILD)/$*/place.def -rd png=$@ $(if $(filter havre_gbb,$*),-rd block_lef=$(CORR)/place_views/gbb_corr.lef)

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
include make/scan_shift.mk
include make/em.mk
include make/layout_checks.mk
include make/flat_timing.mk
include make/clock_trees.mk
include make/signoff.mk
include make/handoff.mk
