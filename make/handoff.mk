# Hand-off views of both levels from their final databases, included by the Makefile.
# HANDOFF_TOP and HANDOFF_CORR name other folders that hold final.odb, final.gds and
# final.CORNER.spef, for example those of an earlier run.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_TOP ?= $(TOP)
HANDOFF_CORR ?= $(CORR)
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

handoff_from = $(if $(filter havre_gbb,$(1)),$(HANDOFF_TOP),$(HANDOFF_CORR))
handoff_env = LEVEL=$(1) BUILD_DIR=$(HANDOFF)/$(1) THREADS=$(HANDOFF_THREADS) FLOW_SDC=$($(1)_SDC) \
  HANDOFF_DB=$(call handoff_from,$(1))/final.odb HANDOFF_OUT=$(HANDOFF)/$(1) CORR_VIEWS=$(HANDOFF)/gbb_corr
handoff_openroad = openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff.tcl

# The final stages come first where the views are built from this checkout's own folders
handoff_builds := $(if $(filter $(CORR),$(HANDOFF_CORR)),$(CORR)/gds.stamp) $(if $(filter $(TOP),$(HANDOFF_TOP)),$(TOP)/gds.stamp)

# Views of level $(1) as file:kind:corner:mode:source, relative to $(HANDOFF)
handoff_views = $(1)/$(1).gds:gds:-:-:$(call handoff_from,$(1))/final.gds \
  $(1)/$(1).lef:lef:-:-:$(call handoff_from,$(1))/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib:liberty:$(corner):func+shift:$(call handoff_from,$(1))/final.odb) \
  $(1)/$(1).v:netlist:-:-:$(call handoff_from,$(1))/final.odb \
  $(1)/$(1).pwr.v:netlist_power:-:-:$(call handoff_from,$(1))/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1).$(corner).spef:spef:$(corner):-:$(call handoff_from,$(1))/final.$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1).$(mode).sdc:sdc:-:$(mode):constraints/$(1).$(mode).sdc)

.PHONY: handoff handoff-views handoff-check
handoff: handoff-check

handoff-check: $(HANDOFF)/manifest.tsv
	python3 flow/check_handoff.py $(HANDOFF)

handoff-views: $(foreach level,gbb_corr havre_gbb,$(HANDOFF)/$(level)/files.stamp $(HANDOFF)/$(level)/copies.stamp \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(corner).stamp))

$(HANDOFF)/manifest.tsv: handoff-views flow/handoff_manifest.py
	python3 flow/handoff_manifest.py $(HANDOFF) $(foreach level,gbb_corr havre_gbb,$(call handoff_views,$(level)))

# Abstract and netlists, Liberty in one session a corner, and copies of the layout,
# the per-corner parasitics and the constraints of each mode. The die's Liberty reads
# the partition's view of the same corner.
define handoff_level
$(HANDOFF)/$(1)/files.stamp: $(handoff_builds) FORCE
	@$$(STAGE) $$@ $(HANDOFF)/$(1)/files.log "$(call handoff_from,$(1))/final.odb flow/handoff.tcl" \
	  env $(call handoff_env,$(1)) $(handoff_openroad)
	@grep -h "^handoff:" $(HANDOFF)/$(1)/files.log

$(HANDOFF)/$(1)/copies.stamp: $(handoff_builds) FORCE
	@$$(STAGE) $$@ $(HANDOFF)/$(1)/copies.log "$(call handoff_from,$(1))/final.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_from,$(1))/final.$(corner).spef) $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc)" \
	  bash -c 'set -e; cp -L $(call handoff_from,$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds; \
	    $(foreach corner,$(HANDOFF_CORNERS),cp -L $(call handoff_from,$(1))/final.$(corner).spef $(HANDOFF)/$(1)/$(1).$(corner).spef;) \
	    $(foreach mode,$(HANDOFF_MODES),cp constraints/$(1).$(mode).sdc $(HANDOFF)/$(1)/$(1).$(mode).sdc;)'
endef

define handoff_corner
$(HANDOFF)/$(1)/$(2).stamp: $(handoff_builds) $(if $(filter havre_gbb,$(1)),$(HANDOFF)/gbb_corr/$(2).stamp) FORCE
	@$$(STAGE) $$@ $(HANDOFF)/$(1)/$(2).log "$(call handoff_from,$(1))/final.odb $(call handoff_from,$(1))/final.$(2).spef $($(1)_SDC) \
	  flow/handoff.tcl $$(FLOW_COMMON) $(if $(filter havre_gbb,$(1)),$(HANDOFF)/gbb_corr/gbb_corr_$(2).lib)" \
	  env $(call handoff_env,$(1)) VIEW_CORNER=$(2) HANDOFF_SPEF=$(call handoff_from,$(1))/final.$(2).spef $(handoff_openroad)
	@grep -h "^handoff:" $(HANDOFF)/$(1)/$(2).log
endef

$(foreach level,gbb_corr havre_gbb,$(eval $(call handoff_level,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

# Generated tables of the pad list and the bus plan, from the die's final database and GDS
# and a signoff run's timing reports. DOCS_RUN names the run in the tables' first line.
DOCS_DB ?= $(TOP)/final.odb
DOCS_GDS ?= $(TOP)/final.gds
DOCS_SIGNOFF ?= $(BUILD)/signoff/havre_gbb
DOCS_RUN ?=
DOCS_WORK := $(BUILD)/docs

.PHONY: docs-tables
docs-tables:
	@test -n "$(DOCS_RUN)" || { echo "docs-tables: set DOCS_RUN to the name of the run that built $(DOCS_DB)"; exit 1; }
	@mkdir -p $(DOCS_WORK)
	env PAD_DB=$(DOCS_DB) PAD_LIST=$(DOCS_WORK)/pads.tsv openroad -exit -no_init -threads 1 flow/pad_list.tcl > $(DOCS_WORK)/pad_list.log 2>&1 || { tail -n 5 $(DOCS_WORK)/pad_list.log; exit 1; }
	klayout -zz -r flow/bond_pads.py -rd gds=$(DOCS_GDS) -rd top=havre_gbb -rd out=$(DOCS_WORK)/bond_pads.tsv
	env BUS_DB=$(DOCS_DB) BUS_TSV=$(DOCS_WORK)/buses.tsv openroad -exit -no_init -threads 1 flow/bus_report.tcl > $(DOCS_WORK)/bus_report.log 2>&1 || { tail -n 5 $(DOCS_WORK)/bus_report.log; exit 1; }
	@grep -h -E "^(pad_list|bus_report): .*(positions|measured)" $(DOCS_WORK)/pad_list.log $(DOCS_WORK)/bus_report.log
	python3 flow/doc_tables.py pads $(DOCS_WORK)/pads.tsv $(DOCS_WORK)/bond_pads.tsv $(DOCS_SIGNOFF) $(DOCS_RUN) doc/pad_table.rst
	python3 flow/doc_tables.py buses $(DOCS_WORK)/buses.tsv $(DOCS_RUN) doc/bus_table.rst
