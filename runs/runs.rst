Havre-GBB runs
==============

One row per flow run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.25 ns of setup uncertainty. At
placement the clocks are ideal and the parasitics estimated; at the routed
stage they are propagated and extracted, and the signoff column gives the
``signoff`` run's own figure. Cell counts are instances of standard cells in
the database, buffers, ties and scan flops included.

=== ========= ============ ======== ============ =============== ============= === ============ ================================
Run Level     Stage        WNS (ns) TNS (ns)     Hold (ns)       Overflow      DRC Cells        Cell area (um2)
=== ========= ============ ======== ============ =============== ============= === ============ ================================
r1  gbb_corr  placement    +0.425   0            +0.302 / +0.099 n/a           n/a 21,523       365,524 (61.3% of 719 x 862 um)
r1  havre_gbb placement    -4.74    -3,155 (all) -0.723 / -0.302 n/a           n/a 84,662 (top) 1,281,375 (top) + 365,524
r2  havre_gbb placement    -5.47    -3,018 (all) -0.718 / -0.297 n/a           n/a 60,193 (top) 991,807 (top) + 365,524
r3  gbb_corr  routed       +0.255   0            +0.192 / +0.035 0             0   26,032       429,918 (66.1% of 735 x 885 um)
r4  havre_gbb placement    -0.08    n/a          -0.650 / -0.268 n/a           n/a see record   see record
r4  havre_gbb clock tree   -0.53    n/a          +0.051 / +0.024 n/a           n/a see record   see record
r4  havre_gbb global route n/a      n/a          n/a             not converged n/a see record   stopped after 65 min
r4  gbb_corr  global route n/a      n/a          n/a             583           n/a 26,482       failed, port buffers at the pins
r5  gbb_corr  routed       +0.289   0            +0.222 / +0.050 0             0   26,564       432,965 (66.6% of 735 x 885 um)
r6  havre_gbb placement    -0.15    n/a          -0.650 / -0.268 n/a           n/a see record   CTX moved to the north arm
r7  gbb_corr  routed       +0.382   0            +0.228 / +0.046 0             0   26,556       432,943 (66.6% of 735 x 885 um)
r7  havre_gbb global route -1.51    -237.4 (all) -1.032 / -1.004 0             n/a see record   estimate, no repair
r7  havre_gbb routed       -0.16    see record   +0.032 / +0.026 0             n/a see record   after two ECO rounds
r8  havre_gbb routed       -0.88    see record   +0.107 / +0.051 0             n/a see record   gated scan inputs, pad straps
r9  havre_gbb routed       -0.12    see record   +0.058 / +0.032 0             n/a see record   split add, ring supply names
r10 havre_gbb routed       +0.14    see record   +0.108 / +0.039 0             n/a see record   2,783,606 (58% of the core, flow)
r11 gbb_corr  routed       +0.637   0            +0.213 / +0.055 0             0   24,771       393,302 (64.0% of 716 x 858 um)
r11 havre_gbb placement    -0.10    n/a          -0.663 / -0.273 n/a           n/a see record   TAPS 7, die 3,305 x 2,447 um
r11 havre_gbb routed       -0.864   -11.06       -0.016 / +0.036 0             n/a see record   2,557,815 (57% of the core, flow)
r12 havre_gbb global route -1.902   -241.3 (all) -0.470 / -0.435 0             n/a see record   trial of 6484d6f, stopped
r13 havre_gbb placement    -0.11    n/a          -0.657 / -0.271 n/a           n/a see record   die 3,302 x 2,447 um
r13 havre_gbb global route -0.804   -117.8 (all) -0.398 / -0.241 0             n/a see record
r13 havre_gbb routed       +0.21    0            +0.055 / +0.052 0             n/a see record   2,558,174 (57% of the core, flow)
r13 havre_gbb ECO round 3  +0.29    0            +0.055 / +0.046 0             n/a see record   r13 and a third ECO round
r14 havre_gbb global route -1.088   -154.5 (all) -0.427 / -0.065 0             n/a see record   trial of rtl-mulpipe
r16 gbb_corr  routed       +0.238   0            +0.297 / +0.075 0             0   24,739       392,536 (66% of 716 x 858 um)
r16 havre_gbb routed       +0.059   0            +0.100 / +0.058 0             0   see record   after eco4's resize of one buffer
r17 havre_gbb ECO round 3  -0.209   -0.219       +0.087 / +0.062 0             n/a see record   crashed (signal 11), see r18
r18 gbb_corr  routed       +0.238   0            +0.297 / +0.075 0             0   24,739       392,536 (66% of 716 x 858 um)
r18 havre_gbb routed       +0.102   0            +0.148 / +0.062 0             1   see record   release 1.0; shift hold -0.871
r19 gbb_corr  routed       +0.238   0            +0.297 / +0.075 0             0   24,739       392,536 (66% of 716 x 858 um)
r19 havre_gbb routed       -0.011   -0.011       +0.250 / +0.079 0             1   see record   setup miss behind a hold cell
r19 havre_gbb eco4 (r19e)  +0.089   0            +0.250 / +0.053 0             0   see record   eco4 on r19's eco3 database, run r19e
r20 gbb_corr  routed       +0.238   0            +0.297 / +0.075 0             0   24,739       392,536 (66% of 716 x 858 um)
r20 havre_gbb eco4         n/a      n/a          n/a             0             n/a see record   stopped, DRT-0222 (hold29478/X)
r21 gbb_corr  routed       +0.238   0            +0.297 / +0.075 0             0   24,739       392,536 (66% of 716 x 858 um)
r21 havre_gbb routed       +0.084   0            +0.250 / +0.012 0             0   67,776       both levels SIGNOFF PASS
r22 gbb_corr  routed       +0.238   0            +0.297 / +0.075 0             0   24,739       392,536 (66% of 716 x 858 um)
r22 havre_gbb routed       +0.084   0            +0.250 / +0.012 0             0   67,776       release 1.1, empty folder, PASS
r23 gbb_corr  routed       +0.238   0            +0.297 / +0.075 0             0   24,739       392,536 (66% of 716 x 858 um)
r23 havre_gbb routed       +0.334   0            +0.104 / +0.040 0             0   69,424       empty folder, FAIL: slack, antenna
r24 havre_gbb global route -0.020   -0.024       +0.070 / -0.031 0             n/a see record   trial of 0f42ea1, stopped in eco2
r25 gbb_corr  routed       +0.238   0            +0.297 / +0.075 0             0   24,739       392,536 (66% of 716 x 858 um)
r25 havre_gbb routed       +0.134   0            +0.112 / +0.079 0             0   71,338       empty folder, PASS; utilization 53.1%
r26 gbb_corr  routed       +0.238   0            +0.297 / +0.075 0             0   24,739       392,536 (66% of 716 x 858 um)
r26 havre_gbb global route -0.271   -1.549       -0.040 / -0.069 0             n/a see record   fit accumulator path
r26 havre_gbb routed       +0.109   0            +0.092 / +0.074 0             0   71,094       release 1.2, empty folder, PASS
r27 gbb_corr  routed       +0.238   0            +0.297 / +0.075 0             0   24,739       392,536 (66% of 716 x 858 um)
r27 havre_gbb ECO round 2  n/a      n/a          n/a             0             n/a see record   first attempt, RSZ-0074 in repair_design
r27 havre_gbb global route -0.274   -1.551       -0.067 / -0.076 0             n/a see record   1,100 diodes at the macros' pins
r27 havre_gbb routed       +0.248   0            +0.165 / +0.081 0             0   see record   aca82ed, PASS, strict antennas clean
r28 gbb_corr  routed       +0.238   0            +0.297 / +0.075 0             0   24,739       392,536 (66% of 716 x 858 um)
r28 havre_gbb ECO round 1  n/a      n/a          n/a             0             n/a see record   two attempts, antenna left at 214.74
r28 havre_gbb global route -0.603   -20.282      +0.008 / -0.043 0             n/a see record   fit's load_max comparison
r28 havre_gbb routed       -0.077   -0.652       +0.094 / +0.048 0             0   see record   bc5a1f9, FAIL setup (top-r28)
r29 gbb_corr  routed       +0.238   0            +0.297 / +0.075 0             0   24,739       392,536 (66% of 716 x 858 um)
r29 havre_gbb eco5         +0.068   0            +0.094 / +0.048 0             0   see record   0a284a0, useful skew, PASS (top-r29)
t3  havre_gbb clock tree   0.00     -36.25 (all) +0.128 / +0.044 n/a           n/a see record   trial, gate copies at the leaves
t3  havre_gbb global route -2.584   -100.5 (all) +0.100 / -0.035 0             n/a see record   2,518,558 (trial, 3 threads)
t5  havre_gbb global route -2.573   -100.8 (all) +0.093 / -0.038 0             n/a see record   2,519,293 (trial, enable trees)
t6  havre_gbb global route -2.303   -140.9 (all) -0.473 / -0.092 0             n/a see record   trial, reset trees (3 threads)
t6e havre_gbb eco3         +0.089   n/a          n/a / +0.077    n/a           0   see record   new resize rule, r21's eco2
t7  havre_gbb global route -0.892   -108.2 (all) -0.355 / -0.154 0             n/a see record   trial, pipelined RTL (3 threads)
t8  havre_gbb global route -0.735   -65.1 (all)  -0.513 / -0.126 0             n/a see record   trial, pipelined RTL (3 threads)
t9  havre_gbb global route -0.630   -57.6 (all)  -0.385 / -0.178 0             n/a see record   trial, pipelined RTL (3 threads)
t10 havre_gbb global route -0.724   -172.7 (all) -0.095 / -0.052 0             n/a see record   merged trial (4 threads)
t11 havre_gbb clock tree   +0.398   0            +0.061 / +0.047 n/a           n/a see record   merged, repair margin 0.7 ns
t11 havre_gbb global route -0.289   -1.046 (all) -0.021 / -0.040 0             n/a see record   2,565,141 (merged, 4 threads)
t12 havre_gbb clock tree   +0.537   0            +0.061 / +0.047 n/a           n/a see record   merged, enable trees of 5166dd6
t12 havre_gbb global route -0.024   -0.024       +0.012 / -0.057 0             n/a see record   2,566,546 (merged, 4 threads)
t12 havre_gbb routed       +0.215   0            +0.068 / -0.061 0             0   see record   extracted, before any ECO round
t14 havre_gbb routed       +0.115   0            +0.120 / +0.075 0             0   see record   ced29bd, copy of r23's folder
t15 havre_gbb global route -0.776   -20.43       +0.042 / -0.033 0             n/a see record   1272e18, shared entry subtractor
t16 havre_gbb global route -0.271   -1.549       -0.040 / -0.069 0             n/a see record   e2446c6, fit accumulator path
t16 havre_gbb routed       -0.047   -0.047       -0.118 / -0.099 0             0   see record   extracted, before any ECO round
=== ========= ============ ======== ============ =============== ============= === ============ ================================

Hold is given as slow / fast. The top's WNS is that of ``clk_core``, and
from r7 on the routed rows give the flow's figure after its last ECO round;
the signoff runs read -0.317 ns (top-r7), -1.125 ns (top-r8),
-0.003 ns (top-r10), -0.908 ns (top-r11) and -0.078 ns (top-r13); the
flow's r13 and r13e figures are at nominal extraction, which signoff
reads at 1.12 times the capacitance at the slow corner. Routed
rows give the flow's own figures after extraction; the signoff runs read
+0.508 / +0.045 ns (r3) and +0.674 / +0.058 ns (r5) of setup and hold slack,
with 0 DRC markers and a clean LVS both times. In r1 and r2
``clk_out`` reads -4.97 ns and the ``set_max_delay`` group -4.19 ns in the
same run, for the reasons in the run's record.

Records:

* Run r1: first placement of both levels (RTL and flow of commit 1efb2a2).
* Run r2: top placement after the fit, observable and sum rework (RTL of
  commit c08423f).
* Run r3: the partition routed, streamed out and run through every signoff
  check (runs/r3_partition_routed.rst).
* Run r4: the top placed timing-driven with stitched chains (flow of commit
  2f24aec), its clock trees and its first global routing, and the
  partition's first try at port buffers (runs/r4_top_placement.rst).
* Run r5: the partition with its ports buffered before placement and an ECO
  round, routed and run through every signoff check (flow of commit
  a227109, runs/r5_partition_signoff.rst).
* Run r6: the top placed again with CTX at the north arm's top edge (flow of
  commit 5b542b6); its clock tree and global routing are in
  runs/r6_top_ctx_moved.rst.
* Run r7: the die routed for the first time, two ECO rounds, its GDS with
  bond pads, seal ring and fill, flat timing and a whole signoff run, and the
  partition rebuilt on the same flow (runs/r7_die_routed.rst; the partition's
  whole runs are corr-r7 to corr-r7c).
* Run r8: the die rebuilt from the RTL with gated scan inputs, with load
  buffers in the ECO rounds and straps to the core supply pads, and a whole
  signoff run (runs/r8_die_gated_scan_in.rst).
* Runs r9 and r10: the die with the split add, the pad ring's rails on the
  supply nets, the partition's edge band closed and the lockup enables on
  leaf nets; r10 also turns SMST to face the observable unit, and has the
  whole signoff run top-r10 (runs/r9_r10_die_smst_up.rst).
* Run r11: both levels at TAPS 7 with the flop cuts, the partition's
  passing whole run corr-r11r and the die's whole run top-r11
  (runs/r11_taps7.rst).
* Runs r12 to r14: the trial r12 on commit 6484d6f (in runs/r11_taps7.rst),
  and the die on the corrected RTL (r13, commit 905d385), its third ECO
  round (r13e), the whole runs top-r13 and top-r13e, the partition's
  whole run corr-r13b and the trial r14 of the branch rtl-mulpipe
  (runs/r13_die_closure.rst).
* Run r15: the die from r13's clock-tree database on the flow that reads
  it as signoff does (commit b589291), with repair at global route, three
  ECO rounds to margins, the kit's bond pad with exit metal, the whole run
  top-r15 and the extra rules top-r15-extra; and the partition rebuilt
  from synthesis on the same commit with its whole run corr-r15c
  (runs/r15_flow_against_signoff.rst).
* Run r16: both levels with ``make signoff`` from an empty build folder on
  commit 04a236e, continued in that folder as its faults were fixed (the
  die's flow checks as an own check, the test-mode run's checks with the
  partition as a netlist, a scripted ECO stage that resizes one buffer);
  the whole runs corr-r16 and top-r16 and the extra rules top-r16-extra on
  commit 84a648f (runs/r16_release_run.rst).
* Run r17: ``make signoff`` of b209f2f from an empty folder, stopped by a
  crash of the die's third ECO round; and run r18, release 1.0:
  ``make signoff`` of 3942492 once from an empty folder, the whole runs
  corr-r18 (pass) and top-r18 and the extra rules top-r18-extra
  (runs/r18_release_run.rst).
* Run r19: ``make signoff`` of 997a43d once from an empty folder, the whole
  runs corr-r19 (pass) and top-r19 and the extra rules top-r19-extra; and
  run r19e, the fourth ECO stage and the notch fill of the stream on r19's
  database with the die's whole run top-r19e (runs/r19_release_run.rst).
* Run r20: ``make signoff`` of 11ef702 from an empty folder, the whole run
  corr-r20 (pass), stopped in the die's eco4 by DRT-0222; and run r21:
  ``make signoff`` of 5eea21b from a clean checkout in a copy of r20's
  folder, which kept r20's stages up to the die's eco2 by their content
  stamps, the whole runs corr-r21 and top-r21 (both pass) and the extra
  rules top-r21-extra (runs/r21_release_run.rst).
* Run r22: release 1.1, ``make signoff`` of 109956b from a clean checkout
  into an empty folder, the whole runs corr-r22 and top-r22 (both pass) and
  the extra rules top-r22-extra (runs/r22_release_run.rst).
* Trial runs t1 to t5: the die's clock trees with a buffer every 300 um,
  copies of the clock gates at the leaves and the partition's pin on the
  macro tree's root, built on r20's placement to the clock-tree stage and,
  for t3 and t5, to global route, with signoff's equivalence check on t3's
  global-route database (runs/t3_clock_trees.rst).
* Trial run t6: the die to global route with the reset, test-mode and
  scan-enable trees built at placement and the forwarded clock's checks out
  of the placement repair (commit 5d1c458); run t6e: flow/eco_resize.tcl's
  new delay-cell rule on r21's eco2 database and extraction, in a folder of
  its own (commit d2deea3). Both are in doc/plan.rst (Reset and test-mode
  distribution) and the comment of flow/eco_resize.tcl.
* Trial runs t7 to t9: the die to global route on the pipelined RTL of the
  fit, observable and loop units (runs/t9_rtl_pipelining.rst).
* Trial runs t10 to t12: the die to global route, and t12 to detailed
  route, with every change after release 1.1 merged
  (runs/t12_merged_trials.rst).
* Run r23: ``make signoff`` of 183c0b1 from a clean checkout into an empty
  folder, the release run meant for release 1.2: the whole runs corr-r23
  (pass) and top-r23 (fail: slack, antenna) and the extra rules
  top-r23-extra (runs/r23_release_attempt.rst). Run t13: t12's folder
  (commit 2cb3fca, 4 threads) continued through the die's ECO stages and
  final stage, whose figures equal r23's (stopped in the stream).
* Trial run t14: commit ced29bd (the forwarded clock's output checks timed
  against the toggle flop's clock pin, antenna repair repeated) in a copy
  of r23's folder, the die from placement to GDS at 8 threads, with
  signoff's slack, antenna, clocks and electrical checks on its final
  database (runs/r23_release_attempt.rst).
* Run r24: a trial of commit 0f42ea1 from an empty folder (the mends with
  the first form of the fit solve and of the observable unit's count),
  stopped in the die's second ECO round. Run r25: ``make signoff`` of
  19279d9 from a clean checkout into an empty folder, both levels
  ``SIGNOFF PASS``, the die's flow and floorplan checks failed on the
  synthesized utilization (runs/r25_defect_mends.rst).
* Trial runs t15 and t16: the die of 1272e18 (the solver's shared entry
  subtractor, stopped at global route) and of e2446c6 (per-entry
  subtractors again) from synthesis, in copies of r25's partition
  (runs/r25_defect_mends.rst).
* Run r26: ``make signoff`` of 9170754 from a clean checkout into an empty
  folder, release 1.2: both levels ``SIGNOFF PASS``, the extra rules and
  every own script pass (runs/r26_release_run.rst). t16 was continued
  beside it to the hand-off with the same figures.
* Run r27: ``make signoff`` of aca82ed (diodes beside the macros' pins, the
  core ring's rails 5 um apart, the strict antenna reading and the
  recommended top-metal rules among the own scripts) in a build folder
  filled from the same inputs. A first attempt of cf021a0 stopped in the
  die's second ECO round on RSZ-0074 (runs/r27_antenna_ring.rst).
* Run r28: ``make signoff`` of bc5a1f9 (the indirect write in the latch
  that sets ``core_reset`` waits for the reset, and the antenna repair's
  later rounds route from Metal3 up). Two attempts from an empty folder
  stopped in the die's first ECO round on one antenna violation. The
  partition signs off; the die misses setup at func slow by 0.077 ns
  (runs/r28_write_in_reset_latch.rst).
* Run r29: ``make signoff`` of 0a284a0 (stage eco5 gives the registers
  under the setup margin a later clock) in r28's build folder. Both levels
  sign off and every own script passes (runs/r29_useful_skew.rst).
* Electromigration of the partition's supplies (runs/em_partition_r5.rst).
