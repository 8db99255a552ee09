# Continuous integration, included by the Makefile

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/signoff

# Every step runs even after a failure, so one report shows all that broke.
.PHONY: ci
ci:
	@passed=0; failed=0; \
	step() { \
	  echo "== $$*"; \
	  if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== failed: $$*"; fi; \
	}; \
	step $(SIGNOFF) run signoff/havre_gbb.toml -j 8 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/ci-top; \
	step $(SIGNOFF) run signoff/gbb_corr.toml -j 8 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/ci-corr; \
	step $(MAKE) --no-print-directory ci-corr; \
	step $(SIGNOFF) run signoff/gbb_corr.toml --early $(BUILD)/gbb_corr/place.odb --out $(CI_OUT)/ci-corr-early; \
	step $(MAKE) --no-print-directory synth-top; \
	step $(SIGNOFF) run signoff/havre_gbb.toml --early $(BUILD)/havre_gbb/synth.v --out $(CI_OUT)/ci-top-early; \
	step $(MAKE) --no-print-directory pdn-top; \
	step env LEVEL=havre_gbb BUILD_DIR=$(BUILD)/havre_gbb CORR_DIR=$(BUILD)/gbb_corr CHECK_DB=$(BUILD)/havre_gbb/pdn.odb \
	  openroad -exit -no_init flow/check_floorplan.tcl; \
	mkdir -p $(CI_OUT); \
	echo "$$passed passed, $$failed failed" | tee $(CI_OUT)/ci-summary.txt; \
	test $$failed -eq 0

# Four-state run on the synthesized netlists
.PHONY: four-state
four-state: synth-top
	BUILD=$(BUILD) tb/run_four_state.sh
