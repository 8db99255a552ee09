Runs r24 and r25: the mends of the observable, fit, capture and configuration logic laid out
============================================================================================

Six defects were mended in one change of the RTL (commits e36a367 to
1272e18): the Hatch prediction now takes the samples between two epochs from
a count that neither the week wrap nor a time set moves, the Hatch difference
is taken modulo 2^32, an SMST write waits while the channel still owes a
record, the fit solves its 4 x 4 normal equations in every iteration, a
restarted capture waits until the engine has finished its block, and time
sets latched while capture is stopped no longer cancel in pairs. The bench
gained a test of each. The bench of 1272e18 run with ``+keep_going`` on the
RTL of eebf5f8 fails each of them:

* ``test=time``: ``Hatch across time jumps: channel 1 record 2 p_smooth
  6bb50db0 within 4 of p_raw 0000225b`` (six such lines), and ``Hatch
  difference modulo 2^32: record 36 p_smooth (p_raw ffff0624, p_pred
  7ffffc80): expected 2147548286, seen 2147417214``.
* ``test=single``: ``two rays: record 10 p_raw 0000a5e6 is -8388 units of
  2^-16 chip from the direct ray 0000c6aa, at most 5240`` (records 10 to
  12).
* ``test=reset_capture``: ``capture restart one transfer after a stop:
  channel 12 record ...29d5e..., ...2986e... with capture off for two
  transfers`` (channels 12 to 15), and ``two time sets with capture
  stopped: block_time 4096 is 20236640000000 (second set) plus whole
  blocks, within two blocks before 20236640007352``.
* ``test=channels``: ``SMST write behind the fit: carrier phase in channel
  15's last record (its snapshot's): expected 2048, seen 1164413355``.

The same bench passes every run on 1272e18. Two runs laid the change out. Run r24 was a
trial, stopped in its second ECO round. Run r25 was one ``make signoff`` of
commit 19279d9 from a fresh clone into an empty build folder. Its layout
signed off at both levels, but two of the project's own checks failed on
the die's utilization, which commit 1272e18 mends. Trial t15 lays out
1272e18 (see the end). Thread counts were pinned as in r22 and r23.

Results of r25
--------------

.. image:: havre_gbb_routed_r25.png
   :width: 420
   :alt: r25's sealed and filled die, drawn by flow/gds_picture.py from its final GDS

* corr-r25 ended ``SIGNOFF PASS gbb_corr: 27 passed; not applicable: lock,
  frozen, macros, rebuilt, levels, faults, record`` with release 1.1's
  figures (setup +0.2185 ns, hold +0.0687 ns, 11.89 mW). The partition's
  RTL did not change.
* top-r25 ended ``SIGNOFF PASS havre_gbb: 29 passed; not applicable: lock,
  frozen, rebuilt, faults, record``.
* top-r25-extra, the kit's extra rules on the same GDS (``--only drc``,
  ``-j 4``), passed drc in 4,431 s.
* The own scripts passed except the die's flow checks and floorplan check,
  both on one item: ``flat_utilization_synthesized: 53.1% of the L at the
  fixed outline, from the synthesized cells (target 52%, within 1 point):
  MISS``.
* make/signoff.sh ended ``make signoff: gbb_corr PASS, havre_gbb PASS, extra
  rules PASS, own scripts 8 passed 2 failed, 8892 s`` (r23: 15,711 s).

``lock`` is not applicable because the clone had no lock folder beside it,
as in r22 and r23. So r25 is not a sign-off of the change: the own scripts
must pass too, and 19279d9 is not the final commit.

The die, stage by stage
-----------------------

Slack is at the slow corner with signoff's derates and uncertainty, in the
flow's own sessions. r23 is the last release run before the change
(183c0b1), r24 the trial of 0f42ea1 (the first form of the fit solve and of
the observable unit's count), r25 the run of 19279d9.

============================== ====================== ====================== ======================
Stage                          r23                    r24 (trial)            r25
============================== ====================== ====================== ======================
Placement                      -0.10 ns               -0.042 ns              +0.057 ns
Clock trees, setup / hold      +0.537 / +0.061 /      +0.497 / +0.090 /      +0.561 / +0.043 /
slow / fast                    +0.047 ns              +0.040 ns              +0.046 ns
Global route after repair      -0.025 ns, hold        -0.020 ns, hold        -0.047 ns (TNS
                               +0.024 / -0.056 ns     +0.070 / -0.031 ns     -0.121 ns), hold
                                                                             -0.040 / -0.109 ns
Detailed route                 3,994,998 um           4,130,378 um           4,000,597 um
ECO round 1 (from)             +0.215 ns, hold        -0.102 ns, hold        -0.428 ns, hold
                               +0.068 / -0.061 ns;    +0.029 / -0.052 ns;    -0.199 / -0.158 ns;
                               1,060 nets             2,113 nets, 50 hold    1,340 nets, 149 hold
                                                      buffers                buffers
ECO round 2 (from)             +0.334 ns, hold        +0.132 ns, hold        +0.081 ns, hold
                               +0.004 / +0.038 ns     +0.098 / +0.049 ns     +0.104 / +0.035 ns;
                                                      (stopped)              100 nets, 17 hold
                                                                             buffers
eco3, eco4                     nothing to resize      not reached            nothing to resize
Final stage                    +0.334 ns, hold        not reached            +0.134 ns, hold
                               +0.104 / +0.040 ns                            +0.112 / +0.079 ns
Start to the feed points       6,353 s                stopped in round 2;    4,447 s
                                                      routed at 1,788 s
============================== ====================== ====================== ======================

r25's first ECO round started at -0.428 ns on three endpoints, the worst
``u_core.smst_wdata[40]_reg/D``: the observable unit now forms the
snapshot's sample count as SMST word 5 is written, from the partition's
held ``ep_time``. One resize took it to +0.198 ns. The detailed routing
therefore missed the aim of -0.15 ns, on a path that global route had read
at -0.047 ns or better. The final stage meets the aims of +0.10 ns of
setup and +0.05 ns of hold.

Clock trees of r25 (``make clock-trees`` on its clock-tree database, slow
corner, from the clock port):

=============================== ==============================
Tree                            sinks, mean, skew, levels
=============================== ==============================
``clk_core``                    6,016, 3.267, 0.438 ns, 11
``clk_core`` behind the fit     2,289, 3.390, 0.269 ns, 11
gate
``clk_core`` behind the         342, 3.370, 0.246 ns, 11
observable unit's gate
``clk_if``                      393, 2.155, 0.277 ns, 6
``clk_ring``                    484, 2.091, 0.289 ns, 5
Enable of the fit gate pays     0.233 ns (600 copies)
=============================== ==============================

The flow's per-mode timing of the final database (``make mode-timing``)
gives setup / hold of +0.134 / +0.169 ns at func slow, +0.732 / +0.116 ns
at func typical, +0.823 / +0.079 ns at func fast, +0.420 / +0.112 ns at
shift slow, +3.360 / +0.116 ns at shift typical and +5.038 / +0.079 ns at
shift fast, the same as signoff's.

Whole run of the die
--------------------

=============== ======= ===================================================
Check           Result  Figure or line (r23 in brackets)
=============== ======= ===================================================
slack           pass    setup at func slow +0.13355 ns,
                        ``u_core.u_fit.u_solve.step[5]_reg/Q`` to
                        ``u_core.u_fit.u_solve.entry[5][11]_reg/D``
                        (+0.334 ns); hold at func fast +0.078949 ns,
                        ``u_core.u_obs.result_queue[0][9]_reg/Q`` to
                        ``u_core.fitst_wdata[19]_reg/SCD`` (+0.040 ns);
                        output setup +0.51129 ns at ``out_data[0]``
                        (-0.641 ns); shift setup +0.41976 ns
antenna         pass    (failed on one ring clock net)
drc             pass    0 markers, 591 rules
lvs             pass    28 of 28
clocks          pass    port skew at worst 0.407 ns against 1.2 (0.518),
                        clock slew at worst 117.06 ps at
                        ``u_core.u_fit.acc_sums[10]_reg/CLK`` (115.27)
electrical      pass    19 of 19
crossings       pass    14 of 14, 637 crossings
ir              pass    VDD 0.4875%, VSS 0.3545% (0.372%)
gatesim         pass    24 of 24; the workload prints ``FIGURE
                        fit_window_cycles 3245`` and ``FIGURE
                        record_window_cycles 3340`` (2322, 2434), read
                        latency 7 and 7, block 4303
power           pass    71.63 mW at the typical corner on the workload
                        (70.78 mW)
mutants         pass    26 of 30, control 18 of 20 (28 of 30, 19 of 20);
                        see below
coverage        pass    99.4% of lines, 99.0% of branches (99.5%, 99.3%)
=============== ======= ===================================================

Size: 71,338 placed cells in the final database (69,424), 1,112,781 um2 of
cell area (1,090,404), 58.2% utilization (57.7%), 4,003,911 um of wire
(3,999,428), 6,879 registers at the top (6,853), 52,486 logic cells against
the limit of 58,500.

Own scripts of r25
------------------

* The die's flow checks and its floorplan check fail on the synthesized
  utilization (53.1% against 52% within 1 point). Every other item of both
  passes, among them the 8 scan chains of 1,194 and 1,195 flops.
* The partition's floorplan check passes.
* The scan shift simulation passes through all chains (9,555 flops on the
  die), and the four-state run passes.
* Flat timing passes: func slow setup +0.134 ns, hold +0.169 ns; func fast
  +0.823 / +0.066 ns; shift slow +0.420 / +0.112 ns; shift fast
  +5.038 / +0.066 ns.
* The capture cycle passes: setup +0.420 / +5.038 ns, hold +0.112 /
  +0.079 ns.
* Electromigration passes: the partition at 0.573 of the limit, the die at
  0.799 (VDD Via1; r23 0.960), 0 of 802,319 segments over.
* ``make handoff`` wrote 24 views and its check passed, the die's
  clock-to-output from 2.324 ns (fast) to 5.737 ns (slow).

r25's ``--record`` rewrote runs/signoff.csv in its checkout. That file is
not committed, so runs/signoff.csv keeps release 1.1's figures.

Causes and changes after r25
----------------------------

Utilization. The new fit solve added about 26,000 um2 of logic (Yosys on
gbb_fit_solve alone, slow-corner Liberty: 96,434 um2 on eebf5f8, 122,765
um2 on 19279d9), and the die's synthesized area with flops at scan size went
from 2,048,273 um2 (52.5% of the L, eebf5f8) to 2,073,130 um2 (53.1%).
Commit 1272e18 narrows the solver's copy and step shifters to the bits that
can reach their results, serves the ten entries of the working system with
one subtractor, and registers the larger b excess of each pair of rows. The
function is unchanged (the solver's bench against the model, 33,319
systems, no mismatch), and ``make floorplan-top`` reads 2,051,223 um2
(52.5%). The shared subtractor lengthened the solver's worst path, and
e2446c6 takes it back out (see t15 below).

Mutants. top-r25's draw left three survivors in the fit unit that the
earlier RTL did not: ``gbb_fit_solve.sv:183`` (``copy_raw[32]`` stuck at 0),
``gbb_fit_acc.sv:469`` (``product_1[29]`` stuck at 1) and, in the control
draw, ``gbb_fit_acc.sv:112`` (``table_index <= 510`` stuck at 1). With the
one triangle that every case loaded, none of them can reach a record.
Commit 939dc1e adds the model's case ``range``, a full-scale triangle wave
in SHAPE with two channels whose fits start at the ends of their ranges,
which ``test=single`` runs after the single case. signoff's own mutant runs
fail on it for each of the three (range record 0 byte 23, record 1 byte 10,
record 0 byte 23), and on commit 939dc1e the top's draw reads 28 of 30,
control 19 of 20. The partition's draw, which r25 passed at 27 of 30 and 17
of 20, had lost ``gbb_corr_flush.sv:111`` in its control draw: only the fit
reads tap 6 of the misrouted flush, and channel 7's fit in the case
``flush`` now sat where tap 6 reads the triangle's foot. Commit 7b894e1
moves channel 7's signal 0.2 chip above its code NCO at 56 dB-Hz with
``fit_damp`` 0, and the mutant's run fails at ``record 12 byte 10: expected
1e, seen 28``; the partition's draw then reads 27 of 30, control 18 of 20.

Not run: no whole run of a commit after 19279d9.

Trials t15 and t16
------------------

Trial t15 laid out commit 1272e18 in a copy of r25's partition, the die
from synthesis at 8 threads (``make gds-top``). Placement read -0.079 ns,
the clock-tree stage -0.289 ns (TNS -1.899 ns) and global route -0.776 ns
(TNS -20.4 ns), against r25's +0.057, +0.561 and -0.047 ns. The worst path
ran from ``u_core.u_fit.u_solve.step[2]_reg`` to ``entry[2][10]_reg``,
with 7.4 ns of data path: the shared subtractor of 1272e18 put a ten-way
read of the target entry in front of the subtract. t15 was stopped there.
Commit e2446c6 gives each entry its own subtractor again and keeps the
narrower shifters, at 2,062,594 um2 of synthesized area (52.8% of the L).
The solver's bench against the model gives 0 mismatches on 33,319 systems
at start spacings 49 and 60, and the bench passes.

Trial t16 laid out e2446c6 in the same way:

=============================== ======================= =======================
Stage (die)                     r25 (19279d9)           t16 (e2446c6)
=============================== ======================= =======================
Placement                       +0.057 ns               -0.038 ns
Clock trees, setup / hold       +0.561 / +0.043 /       +0.442 / +0.074 /
slow / fast                     +0.046 ns               +0.042 ns
Global route, before repair     -0.025 ns               -2.343 ns (TNS -18.5 ns)
Global route after repair       -0.047 ns (TNS          -0.271 ns (TNS
                                -0.121 ns)              -1.549 ns)
Detailed route                  4,000,597 um            4,037,690 um
ECO round 1 (from)              -0.428 ns, hold         -0.047 ns, hold
                                -0.199 / -0.158 ns;     -0.118 / -0.099 ns;
                                1,340 nets              1,031 nets, 187 hold
                                                        buffers
ECO round 2 (from)              +0.081 ns, hold         +0.070 ns, hold
                                +0.104 / +0.035 ns      -0.008 / -0.079 ns;
                                                        48 hold buffers, 174
                                                        nets
=============================== ======================= =======================

t16's global route read its worst paths in the fit accumulator's lane
products (``u_core.u_fit.u_acc.select_term_3_reg`` to
``partial_low_0[22]_reg``, 7.8 ns of data path), whose RTL did not change
after r25. The synthesized netlist and the placement differ with the
solver's change, and this path, which was the die's worst at global route
in release 1.1 too, took the repair 1,237 s where r25's took 336 s.
Detailed routing then started at -0.047 ns, inside the aim of -0.15 ns.
t16's second ECO round starts with hold misses at both corners (-0.008 /
-0.079 ns), where r25's started above zero, so its first round left more
hold to the second. The rest of the second round, the resize stages and the
final stage are not recorded here: they had not ended when this record was
written.
