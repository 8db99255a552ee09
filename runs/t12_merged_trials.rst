Trial runs t10 to t12: the die to global route with every change after release 1.1
====================================================================================

Release 1.1 (run r22, commit 109956b) signs off the die, but its global
route reads -2.651 ns with a TNS of -131.4 ns at the slow corner, detailed
routing starts at -2.294 ns, and four ECO stages after it close the rest.
Runs t1 to t9 each took one cause on its own: the clock trees (t1 to t5),
the reset trees and the placement repair (t6) and the long RTL paths (t7 to
t9). Runs t10 to t12 merge them and build the die from synthesis to global
route with ``make grt-top havre_gbb_THREADS=4``, each in a build folder of
its own with r21's partition copied in. The partition is unchanged.

Run t10 (commit 15ddf41 with dee8b90)
-------------------------------------

t10 held the RTL of commit a5dfb65, the clock trees of df4d6ce, the reset
trees and placement repair of 761e73e, and a clock-tree stage whose repair
leaves out the forwarded clock's checks as placement and the routing stages
do (dee8b90). The clock-tree stage met setup by +0.017 ns, and global route
read -0.724 ns with a TNS of -178.3 ns. The paths were read again on t10's
global-route database with its global-route parasitics:

========= ========= ===============================================
Endpoints TNS (ns)  End
========= ========= ===============================================
534       -116.67   copies of the fit's clock gate, ``GATE`` pins
87        -15.41    ``u_fit.acc_sums``
33        -9.01     ``u_fit.u_acc.partial_low``
20        -6.00     ``u_fit.load_max``
18        -5.88     ``u_fit.u_acc.amp_product``
========= ========= ===============================================

The same database with placement estimates read -0.007 ns on one endpoint.
The worst enable path had 6.3 ns of logic with an ``sg13g2_nand2b_1``
driving 0.173 pF of enable tree (1.43 ns), and the worst lane product ran
through ``sg13g2_buf_1`` cells at 0.3 to 0.4 ns each. The placement
estimates read those paths about 0.7 ns kinder than global routing (also
t9: +0.04 ns at the clock trees, -0.630 ns at global route), and the die's
global-route stage repairs no setup.

Run t11 (commit 095a216)
------------------------

t11 took the RTL of b3b4f20 (operand selects of the fit's lanes registered
a cycle ahead) and made the die's clock-tree repair work to a 0.7 ns setup
margin over its placement estimates. The clock-tree stage read +0.398 ns,
global route -0.289 ns with a TNS of -1.046 ns on 10 endpoints, all
multiplies inside the fit (``select_late`` to ``partial_low_2``, -0.289 ns).

Run t12 (commit 2cb3fca)
------------------------

t12 added the enable trees of 5166dd6, which end in one buffer beside the
enable's own gate with ``sg13g2_buf_16`` above the last level. Global route
reads -0.025 ns with a TNS of -0.025 ns, on one endpoint.

Before and after
----------------

"Before" is release 1.1's run r22 at 8 threads, "after" run t12 at 4
threads. Slack is at the slow corner with 5% derates and 0.25 ns of setup
uncertainty, hold at slow / fast. The clock-tree figures are
``make clock-trees`` on each run's clock-tree database (placement estimates,
the partition's placed views).

=============================================== ========================= =========================
Figure                                          r22 (release 1.1)         t12
=============================================== ========================= =========================
Placement, ``clk_core``                         -0.12 ns                  -0.10 ns
Placement, the stage line                       -4.125 ns (``clk_out``    -0.099 ns (``rst_n`` path
                                                with ideal clocks)        delay group)
Clock trees, setup / hold                       -4.542 ns (``clk_core``   +0.537 ns, +0.061 /
                                                -0.49) , +0.095 / +0.048  +0.047 ns
Global route after repair                       -2.651 ns, TNS -131.4 ns  -0.024 ns, TNS -0.024 ns
Global route, hold                              -0.479 / -0.110 ns        +0.012 / -0.057 ns
Global route overflow                           0                         0
Design area at global route                     2,515,450 um2             2,566,546 um2
``clk_core`` latency, min / mean / max          3.306 / 4.027 / 4.477 ns  3.031 / 3.268 / 3.453 ns
``clk_core`` skew, levels (max, typical)        1.171 ns, 20, 18          0.422 ns, 11, 10
Ungated registers, mean latency, skew           3.869 ns, 0.254 ns        3.168 ns, 0.181 ns
Behind the fit's gate, mean latency, skew       4.362 ns, 0.259 ns        3.397 ns, 0.283 ns
Fit gate: copies, paid by the enable            1, 1.959 ns               567, 0.239 ns (worst 0.401)
Observable gate: copies, paid by the enable     1, 1.047 ns               128, 0.197 ns (worst 0.382)
Partition clock pin                             3.185 ns                  2.753 ns
``clk_if``, ``clk_ring`` mean latency           2.406, 2.528 ns           2.172, 2.135 ns
``clk_scan`` (shift), every tree, skew          1.171 ns                  0.781 ns
Scan flops, longest chain                       9,405, 1,176              9,529, 1,192
=============================================== ========================= =========================

Detailed route
--------------

t12's global-route database was routed with ``make route-top
havre_gbb_THREADS=4`` (2,416 s): 3,994,998 um of wire, 0 violations, and 9
antenna violations after the first pass, repaired to 0. Its extraction
(flow/eco_extract.tcl, the three SPEFs with signoff's capacitance factors),
read in a session with the routed views of r22's partition, gives setup
+0.215 ns (TNS 0) and hold +0.068 ns at the slow corner and -0.061 ns at the
fast corner. In r22 the same point read -2.294 ns and -0.565 / -0.150 ns
(the first ECO round's ``eco_before``). Detailed routing therefore starts
with setup met, and what the ECO rounds have left to do is hold at the fast
corner. The wire is 9.8% longer than r22's 3,639,404 um.

One ECO round of flow/eco.tcl then ran on that database by hand, with the
settings of the Makefile's eco stage (three corners, the routed views of
r22's partition, 6 threads). It found one clock pin over the limit at the
typical corner (``stitch_lockup_7_1/GATE_N``, 247.2 ps, on a leaf of the
``clk_ring`` tree), 13 slew or capacitance pins with its guard and 7 fanout
violations, inserted 91 hold buffers and routed 1,060 nets again, leaving
one antenna violation. Its own extraction reads setup +0.334 ns, hold
+0.004 ns at the slow corner and +0.038 ns at the fast corner. Hold is met
but under the round's margin of 0.08 ns, so a second round would have work.


Not run
-------

Apart from that one round, the ECO stages, the final stage, the stream and
every ``signoff`` check past the bench were not run on any of t10 to t12, so
none of these figures is signed off. CI passed on commit 095a216
(``8 passed, 0 failed``, 1,331 s, beside run r22's whole runs), so the bench
with mutants and coverage passes on the pipelined RTL and the new bench
cases. The aims that need a full run, at most two ECO stages and a final
margin of +0.10 ns setup and +0.05 ns hold, are open until the release run
of these changes. t12 meets the others: placement and clock trees on
``clk_core`` at or above -0.42 ns, global route at or above -0.1 ns, and
detailed routing starting at or above -0.15 ns. t12 ran at 4 threads and
its ECO round at 6, and the release flow runs the die at 8, so its figures
can differ in that run.
