Run r26: release 1.2, the defect mends signed off
=================================================

Run r26 is one ``make signoff`` of commit 9170754 from a fresh clone into
an empty build folder, at the pinned thread counts of r22 to r25 (6 for the
partition, 8 for the die). Against r25 (19279d9) the commit holds three
changes: the fit solver's narrower shifters (e2446c6), which take the die's
synthesized utilization from 53.1% to 52.8% of the L, the model's case
``range`` (939dc1e) and the changed case ``flush`` (7b894e1). The RTL of
9170754 is that of e2446c6, and its flow, constraints and Makefile are
those of r25.

Trial t16 had laid out e2446c6 into the second ECO round (see Run r25).
r26 repeats it exactly up to there, since the partition's RTL did not
change and the thread counts are the same. While r26 ran, t16 was continued
in its own folder through the final stage, the stream and the project's own
scripts up to the hand-off, with the same figures as r26. Its signoff runs
were stopped to leave r26 the machine, before the die's electromigration
check, and are not counted here.

Results
-------

.. image:: havre_gbb_routed_r26.png
   :width: 420
   :alt: r26's sealed and filled die, drawn by flow/gds_picture.py from its final GDS

* corr-r26 ended ``SIGNOFF PASS gbb_corr: 27 passed; not applicable: lock,
  frozen, macros, rebuilt, levels, faults, record``, with release 1.1's
  figures (setup +0.21853 ns, hold +0.068712 ns, 11.885 mW). The partition's
  picture is the same as r22's.
* top-r26 ended ``SIGNOFF PASS havre_gbb: 29 passed; not applicable: lock,
  frozen, rebuilt, faults, record``.
* top-r26-extra, the kit's extra rules on the same GDS (``--only drc``,
  ``-j 4``), passed drc in 4,591 s: 863 rules with density, 0 markers.
* All ten own scripts passed, and the feed points that the run
  regenerated from the final database equal the committed ones.
* make/signoff.sh ended ``make signoff: gbb_corr PASS, havre_gbb PASS, extra
  rules PASS, own scripts 10 passed 0 failed, 10841 s`` (r25: 8,892 s,
  with two own scripts failed).

``lock`` is not applicable because the clone had no lock folder beside it,
as in r22 to r25, and ``record`` because the runs were made with
``--record``, which writes the figures to runs/signoff.csv in place of
comparing them. That file is committed from r26's checkout.

The die, stage by stage
-----------------------

Slack is at the slow corner with signoff's derates and uncertainty, in the
flow's own sessions.

=============================== ======================= =======================
Stage (die)                     r25 (19279d9)           r26 (9170754)
=============================== ======================= =======================
Placement                       +0.057 ns               -0.038 ns (TNS -0.089)
Clock trees, setup / hold       +0.561 / +0.043 /       +0.442 / +0.074 /
slow / fast                     +0.046 ns               +0.042 ns
Global route after repair       -0.047 ns (TNS          -0.271 ns (TNS
                                -0.121 ns)              -1.549 ns), hold
                                                        -0.040 / -0.069 ns
Detailed route                  4,000,597 um            4,037,690 um, 0
                                                        antenna violations
ECO round 1 (from)              -0.428 ns, hold         -0.047 ns, hold
                                -0.199 / -0.158 ns;     -0.118 / -0.099 ns;
                                1,340 nets, 149 hold    1,031 nets, 187 hold
                                buffers                 buffers
ECO round 2 (from)              +0.081 ns, hold         +0.070 ns, hold
                                +0.104 / +0.035 ns;     -0.008 / -0.079 ns;
                                100 nets, 17 hold       174 nets, 48 hold
                                buffers                 buffers
eco3, eco4                      nothing to resize       nothing to resize
Final stage                     +0.134 / +0.112 /       +0.109 / +0.092 /
                                +0.079 ns               +0.074 ns
Start to the feed points        4,447 s                 6,241 s
=============================== ======================= =======================

r26's global route read -0.271 ns in the fit accumulator's lane products,
as t16 did, and its detailed routing started at -0.047 ns, inside the aim
of -0.15 ns. The final stage meets the aims of +0.10 ns of setup and
+0.05 ns of hold. Its worst setup is in shift mode, on the path-delay
constraint of 8 ns from ``rst_n`` to ``u_core.ctx_hw_wdata[24]_reg/D``
through the reset tree and the CTX write-data select (+0.109 ns); in
functional mode the flow's per-mode timing gives +0.256 ns. The run took
longer to the feed points than r25 because t16's continuation shared the
machine until the signoff runs.

Clock trees of r26 (``make clock-trees`` on its clock-tree database, slow
corner, from the clock port):

=============================== ==============================
Tree                            sinks, mean, skew, levels
=============================== ==============================
``clk_core``                    6,000, 3.269, 0.443 ns, 11
``clk_core`` behind the fit     2,272, 3.398, 0.263 ns, 11
gate
``clk_core`` behind the         342, 3.376, 0.256 ns, 11
observable unit's gate
``clk_if``                      393, 2.184, 0.395 ns, 6
``clk_ring``                    484, 2.172, 0.404 ns, 6
Enable of the fit gate pays     0.230 ns (602 copies)
=============================== ==============================

The flow's per-mode timing of the final database (``make mode-timing``)
gives setup / hold of +0.256 / +0.211 ns at func slow, +0.659 / +0.130 ns
at func typical, +0.777 / +0.074 ns at func fast, +0.109 / +0.092 ns at
shift slow, +3.141 / +0.130 ns at shift typical and +4.867 / +0.074 ns at
shift fast.

Whole run of the die
--------------------

=============== ======= ===================================================
Check           Result  Figure or line (r25 in brackets)
=============== ======= ===================================================
slack           pass    setup at func slow +0.25639 ns,
                        ``u_core.u_fit.u_acc.row_valid_reg/Q`` to
                        ``partial_low_0[27]_reg/D`` (+0.13355 ns); setup
                        at shift slow +0.10872 ns, ``rst_n`` to
                        ``u_core.ctx_hw_wdata[24]_reg/D`` (+0.41976 ns);
                        hold at func fast +0.074127 ns,
                        ``u_core.fitst_wdata[54]_reg/Q`` to the FITST
                        SRAM's ``A_DIN[54]`` (+0.078949 ns); output setup
                        +0.39021 ns at ``out_data[2]`` (+0.51129 ns)
antenna         pass    0 nets
drc             pass    0 markers, 591 rules
lvs             pass    28 of 28, 210,644 instances and 71,176 nets compared
clocks          pass    port skew at worst 0.564 ns against 1.2
                        (``clk_scan`` at shift slow; 0.407), clock slew at
                        worst 129.1 ps at
                        ``u_core.u_fit.u_solve.entry[5][9]_reg/CLK``
                        (117.06)
electrical      pass    19 of 19
crossings       pass    14 of 14, 637 crossings
ir              pass    VDD 0.386%, VSS 0.325% (0.4875%, 0.3545%)
gatesim         pass    24 of 24; the workload prints ``FIGURE
                        fit_window_cycles 3245`` and ``FIGURE
                        record_window_cycles 3340`` (the same), read
                        latency 7 and 7, block 4303
power           pass    72.28 mW at the typical corner on the workload
                        (71.63 mW)
mutants         pass    28 of 30, control 19 of 20 (26 of 30, 18 of 20)
coverage        pass    99.3% of lines, 98.9% of branches (99.4%, 99.0%)
=============== ======= ===================================================

Size: 71,094 placed cells in the final database (71,338), 1,113,512 um2 of
cell area (1,112,781), 58.2% utilization (58.2%), 4,046,468 um of wire
(4,003,911), 6,863 registers at the top (6,879), 51,224 logic cells against
the limit of 58,500 (52,486).

The die's survivors are those of the CI run of 0234700:
``gbb_corr_lane.sv:307`` (``total_q[111]`` stuck at 0 in the flush
capture), ``gbb_if_link.sv:128`` (the settings toggle's condition
inverted) and, in the control draw, ``gbb_fit.sv:103`` (``busy_q``
inverted in the fit gate's enable). The partition's are
``gbb_corr_nco.sv:139``, ``gbb_corr_lane.sv:256`` and ``:271``, and in the
control draw ``gbb_corr.sv:401`` and ``:498`` (27 of 30, control 18 of 20).
Of the three fit mutants that survived in top-r25, ``gbb_fit_acc.sv:469``
and ``:112`` are in this draw, and ``test=single`` catches both with the
case ``range``. ``gbb_fit_solve.sv:183`` is not in the draw.

Own scripts of r26
------------------

* The die's flow checks and floorplan check pass, with the synthesized
  utilization at 52.8% of the L (target 52%, within 1 point) and 56.2%
  after placement (limit 62%), and the 8 scan chains of 1,192 and 1,193
  flops. The partition's floorplan check passes.
* The scan shift simulation passes through all chains (9,539 flops on the
  die), and the four-state run passes.
* Flat timing passes: func slow setup +0.206 ns, hold +0.211 ns; func fast
  +0.777 / +0.066 ns; shift slow +0.109 / +0.092 ns; shift fast
  +4.867 / +0.066 ns.
* The capture cycle passes: setup +0.109 / +4.867 ns, hold +0.211 /
  +0.074 ns.
* Electromigration passes: the partition at 0.573 of the limit, the die at
  0.829 (VSS Via1; r25 0.799 at VDD Via1), 0 of 804,040 segments over.
* ``make handoff`` wrote 24 views and its check passed, the die's
  clock-to-output from 2.184 ns (fast) to 5.320 ns (slow).

Not run or open
---------------

* t16's continuation ran signoff on its own GDS only as far as the checks
  up to ``power``, before it was stopped. Nothing in this record rests on
  it.
* TAPS 9 and 11 were run only in the RTL bench (``tests/run_taps.sh``), not
  laid out.
* The die's global route still reads -0.271 ns in the fit accumulator's
  lane products, and its repair took 1,354 s of r26's 6,241 s to the feed
  points. The final setup margin on that path is +0.256 ns at signoff.
* The worst setup of the die, +0.109 ns in shift mode on the ``rst_n``
  path delay, is just above the ECO rounds' margin of 0.1 ns, and the
  final fast hold of +0.074 ns just under their hold margin of 0.08 ns,
  both above the final aims.
