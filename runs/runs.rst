Havre-GBB runs
==============

One row per flow run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.25 ns of setup uncertainty, ideal clocks
and placement parasitics; hold is before the clock tree. Cell counts are
instances of standard cells in the placed database, buffers and scan flops
included. Overflow and DRC count need global and detailed routing, which no
run has reached yet.

========= ========== ========= ========== ============ ============= ======== ===== ============= =========================
Run       Level      Stage     WNS (ns)   TNS (ns)     Hold (ns)     Overflow DRC   Cells         Cell area (um2)
========= ========== ========= ========== ============ ============= ======== ===== ============= =========================
r1        gbb_corr   placement +0.425     0            +0.302 / +0.099 n/a    n/a   21,523        365,524 (61.3% of 719 x 862 um)
r1        havre_gbb  placement -4.74      -3,155 (all) -0.723 / -0.302 n/a    n/a   84,662 (top)  1,281,375 (top) + 365,524
r2        havre_gbb  placement -5.47      -3,018 (all) -0.718 / -0.297 n/a    n/a   60,193 (top)  991,807 (top) + 365,524
========= ========== ========= ========== ============ ============= ======== ===== ============= =========================

Hold is given as slow / fast. The top's WNS is that of ``clk_core``;
``clk_out`` reads -4.97 ns and the ``set_max_delay`` group -4.19 ns in the
same run, for the reasons in the run's record.

Records:

* Run r1: first placement of both levels (RTL and flow of commit 1efb2a2).
* Run r2: top placement after the fit, observable and sum rework (RTL of
  commit c08423f).
