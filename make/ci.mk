# Continuous integration, included by the Makefile

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/signoff

# Three groups side by side within the machine's cores (make/ci.sh)
.PHONY: ci
ci:
	@SIGNOFF=$(SIGNOFF) MAKE=$(MAKE) BUILD=$(BUILD) gbb_corr_THREADS=4 havre_gbb_THREADS=4 make/ci.sh

# Four-state run on the synthesized netlists
.PHONY: four-state
four-state: synth-top
	BUILD=$(BUILD) tb/run_four_state.sh
