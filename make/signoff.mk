# Whole sign-off from a clean checkout (make/signoff.sh), and the die's timing
# scripts on its final database, included by the Makefile

.PHONY: signoff capture-timing mode-timing layer-rc
signoff:
	@SIGNOFF=$(SIGNOFF) MAKE=$(MAKE) BUILD=$(BUILD) make/signoff.sh

# Capture cycle of the scan test (test_mode = 1, scan_en = 0) on the routed die
capture-timing:
	env CAPTURE_DB=$(TOP)/final.odb CAPTURE_SPEF=$(TOP)/final CORR_VIEWS=$(CORR) \
	  openroad -exit -no_init -threads 4 flow/capture_timing.tcl > $(TOP)/capture_timing.log 2>&1; \
	  status=$$?; grep -h "^capture_timing:" $(TOP)/capture_timing.log; exit $$status

# Each mode and corner in a session of its own, as signoff times them, six side by
# side at one thread each
mode-timing:
	@status=0; pids=""; \
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    env $(call stage_env,havre_gbb) CORR_VIEWS=$(CORR) MODE=$$mode CORNER=$$corner FLOW_CORNERS=$$corner THREADS=1 \
	      openroad -exit -no_init -threads 1 flow/mode_timing.tcl > $(TOP)/mode_$${mode}_$${corner}.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^mode_timing:" $(foreach mode,func shift,$(foreach corner,slow typ fast,$(TOP)/mode_$(mode)_$(corner).log)); \
	exit $$status

# Layer RC of the routed die for the estimates (flow/rc/havre_gbb.layer_rc), from
# its final database; the generated file is committed
layer-rc:
	env $(call stage_env,havre_gbb) CORR_VIEWS=$(CORR) RC_DB=$(TOP)/final.odb RC_OUT=flow/rc/havre_gbb.layer_rc \
	  $(call openroad,havre_gbb) flow/layer_rc.tcl
