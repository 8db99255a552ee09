# Scan shift simulation of both levels' final netlists, included by the Makefile

.PHONY: scan-shift
scan-shift:
	@status=0; \
	for level in gbb_corr havre_gbb; do \
	  BUILD=$(or $(BUILD),build) tb/run_scan_shift.sh $$level || status=1; \
	done; \
	exit $$status
