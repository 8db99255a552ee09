# Layout checks of the die's final GDS beside signoff's, included by the Makefile.
# LAYOUT_GDS, LAYOUT_TOP and LAYOUT_OUT point them at another layout and folder.

LAYOUT_GDS ?= $(TOP)/final.gds
LAYOUT_TOP ?= havre_gbb
LAYOUT_OUT ?= $(BUILD)/layout_checks
LAYOUT_THREADS ?= 4
PYTHON_EXE ?= /opt/eda/bin/python3
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: antenna-strict drc-recommended layout-checks-selftest

# Antennas with the kit's deck, edited so that a diode counts only from the layer
# that joins it to the gate: no net is taken as protected, and each layer's ratio
# is zero once a diode is on the net as extracted up to that layer. The edited
# copy reads the kit's rule values through script_dir.
ANTENNA_OUT = $(abspath $(LAYOUT_OUT))/antenna_strict
ANTENNA_TIMEOUT ?= 10800

antenna-strict:
	@mkdir -p $(ANTENNA_OUT)
	@rm -f $(ANTENNA_OUT)/strict.drc $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/antenna.log $(ANTENNA_OUT)/markers.txt
	@test -f $(LAYOUT_GDS) || { echo "antenna_strict: FAIL, no layout $(LAYOUT_GDS)"; exit 1; }
	@command -v klayout > /dev/null || { echo "antenna_strict: FAIL, no klayout"; exit 1; }
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" $(KIT_DRC)/rule_decks/antenna.drc > $(ANTENNA_OUT)/strict.drc
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' \
	  "script_dir = '$(KIT_DRC)/rule_decks'"; do \
	  grep -qF "$$edit" $(ANTENNA_OUT)/strict.drc || { echo "antenna_strict: FAIL, the kit's antenna deck no longer takes the edit $$edit"; exit 1; }; \
	done
	@timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(LAYOUT_GDS)) -rd topcell=$(LAYOUT_TOP) \
	  -rd report=$(ANTENNA_OUT)/antenna.lyrdb -rd threads=$(LAYOUT_THREADS) > $(ANTENNA_OUT)/antenna.log 2>&1; \
	  python3 flow/antenna_strict.py --report $(ANTENNA_OUT)/antenna.lyrdb --status $$? --list $(ANTENNA_OUT)/markers.txt

# The kit's DRC runner on the top metal tables with its recommended rules, which
# signoff's drc leaves out (TM2.bR among them). One process reads the layout once.
# The kit's TM2.bR is a shielded separation check, which misses two lines that are
# both wider than 5 um (each shields itself), so a copy of the kit's DRC folder
# runs with that check made transparent.
DRC_OUT = $(abspath $(LAYOUT_OUT))/drc_recommended
DRC_TABLES := topmetal1 topvia1 topmetal2 topvia2
DRC_TIMEOUT ?= 7200

drc-recommended:
	@mkdir -p $(DRC_OUT)
	@rm -rf $(DRC_OUT)/run $(DRC_OUT)/run_drc.log $(DRC_OUT)/kit
	@test -f $(LAYOUT_GDS) || { echo "drc_recommended: FAIL, no layout $(LAYOUT_GDS)"; exit 1; }
	@command -v klayout > /dev/null || { echo "drc_recommended: FAIL, no klayout"; exit 1; }
	@$(PYTHON_EXE) -c "import klayout.db" 2> /dev/null || { echo "drc_recommended: FAIL, $(PYTHON_EXE) has no klayout module"; exit 1; }
	@cp -r $(KIT_DRC) $(DRC_OUT)/kit
	@sed -i 's/projection_limits(tm2_br_length.um + 0.001.um, nil))$$/projection_limits(tm2_br_length.um + 0.001.um, nil), transparent)/' \
	  $(DRC_OUT)/kit/rule_decks/beol/5_25_topmetal2.drc
	@grep -qF 'nil), transparent)' $(DRC_OUT)/kit/rule_decks/beol/5_25_topmetal2.drc || \
	  { echo "drc_recommended: FAIL, the kit's TM2.bR check no longer takes the edit"; exit 1; }
	@timeout $(DRC_TIMEOUT) $(PYTHON_EXE) $(DRC_OUT)/kit/run_drc.py --path $(abspath $(LAYOUT_GDS)) --topcell $(LAYOUT_TOP) \
	  --run_dir $(DRC_OUT)/run $(addprefix --table ,$(DRC_TABLES)) --mp 1 --density_thr $(LAYOUT_THREADS) > $(DRC_OUT)/run_drc.log 2>&1; \
	  python3 flow/drc_recommended.py --run-dir $(DRC_OUT)/run --log $(DRC_OUT)/run_drc.log --status $$? --rule TM2.bR

# Each check once on a layout that must fail and once on one that must pass
# (tests/layout_cases.py). A failing case must count markers of the rule it was
# drawn for, so that a check that cannot run does not pass for it.
LAYOUT_CASES = $(BUILD)/layout_checks/cases
LAYOUT_CASE_LIST := drc-recommended:tm2_close:TM2.bR drc-recommended:tm2_apart:PASS \
  antenna-strict:antenna_plate:Ant.b_Metal1 antenna-strict:antenna_diode:PASS \
  antenna-strict:antenna_diode_metal2:Ant.b_Metal1

layout-checks-selftest:
	@mkdir -p $(LAYOUT_CASES)
	@klayout -b -r tests/layout_cases.py -rd out=$(abspath $(LAYOUT_CASES)) > $(LAYOUT_CASES)/layout_cases.log 2>&1 || \
	  { echo "layout_checks_selftest: FAIL, tests/layout_cases.py, see $(LAYOUT_CASES)/layout_cases.log"; exit 1; }
	@passed=0; failed=0; \
	for entry in $(LAYOUT_CASE_LIST); do \
	  IFS=: read target name expect <<< "$$entry"; \
	  log=$(LAYOUT_CASES)/$$name.log; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target LAYOUT_GDS=$(LAYOUT_CASES)/$$name.gds LAYOUT_TOP=$$name \
	    LAYOUT_OUT=$(LAYOUT_CASES)/$$name > $$log 2>&1; \
	  status=$$?; \
	  summary=$$(grep -E "^[a-z_]+: (PASS|FAIL)" $$log | tail -n 1); \
	  if [ "$$expect" = PASS ]; then \
	    [ $$status -eq 0 ] && [[ "$$summary" == *": PASS"* ]] && result=ok || result=wrong; \
	  else \
	    [ $$status -ne 0 ] && [[ "$$summary" == *": FAIL"*"$$expect "[0-9]* ]] && result=ok || result=wrong; \
	  fi; \
	  [ $$result = ok ] && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	  echo "layout_checks_selftest: $$target $$name, expected $$expect, exit $$status, $$(($$(date +%s) - start)) s, $$result: $$summary"; \
	done; \
	echo "layout_checks_selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
