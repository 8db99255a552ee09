# DC electromigration of the supply nets on a signoff run's IR current files, included by the Makefile

EM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EM_CORR_LEF := $(EM_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(EM_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
EM_TOP_LEF := $(EM_CORR_LEF) $(EM_KIT)/sg13g2_io/lef/sg13g2_io.lef \
  $(foreach master,$(SRAM_MASTERS),$(EM_KIT)/sg13g2_sram/lef/$(master).lef) $(CORR)/gbb_corr.lef

# The DEF must be the one that the run's IR check read, so each run's own export is taken
EM_CORR_RUN ?= $(BUILD)/signoff/corr-r7
EM_CORR_DEF ?= $(EM_CORR_RUN)/layout/final.def
EM_TOP_RUN ?=
EM_TOP_DEF ?= $(EM_TOP_RUN)/layout/final.def

.PHONY: em-corr em-top
em-corr:
	python3 flow/em_check.py --def $(EM_CORR_DEF) --run $(EM_CORR_RUN) $(addprefix --lef ,$(EM_CORR_LEF))

em-top:
	@test -n "$(EM_TOP_RUN)" || { echo "em_check: FAIL, set EM_TOP_RUN to a signoff run folder of havre_gbb"; exit 1; }
	python3 flow/em_check.py --def $(EM_TOP_DEF) --run $(EM_TOP_RUN) $(addprefix --lef ,$(EM_TOP_LEF))
