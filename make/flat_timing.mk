# Flat timing across the hierarchy in sta, both modes at the slow and fast corners,
# included by the Makefile

FLAT_LOGS := $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP)/flat_$(mode)_$(corner).log))

.PHONY: flat-timing
flat-timing:
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(TOP)/flat_$${mode}_$${corner}.log; \
	    BUILD=$(BUILD) MODE=$$mode CORNER=$$corner sta -no_init -exit flow/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -h "^flat_timing:" $$log | tail -n 2; \
	    grep -q "^flat_timing: $$mode $$corner setup" $$log || { echo "flat_timing: $$mode $$corner did not finish, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status
