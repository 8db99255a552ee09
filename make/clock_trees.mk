# Clock tree figures of a level's database, included by the Makefile.
# CLOCK_DB and CLOCK_LEVEL pick another database, for example an older run's.

CLOCK_LEVEL ?= havre_gbb
CLOCK_DB ?= $(BUILD)/$(CLOCK_LEVEL)/cts.odb
CLOCK_REPORT ?= $(BUILD)/$(CLOCK_LEVEL)/clock_trees.log
CLOCK_VIEWS ?= $(CORR)/place_views

.PHONY: clock-trees
clock-trees:
	@env $(call stage_env,$(CLOCK_LEVEL)) CORR_VIEWS=$(CLOCK_VIEWS) CLOCK_DB=$(CLOCK_DB) \
	  $(call openroad,$(CLOCK_LEVEL)) flow/clock_trees.tcl > $(CLOCK_REPORT) 2>&1; \
	  status=$$?; grep -h -E "^clock_trees:|^Error" $(CLOCK_REPORT); exit $$status
