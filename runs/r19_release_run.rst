Run r19: both levels from an empty build folder with ``make signoff``
=====================================================================

Run r19 rebuilt the release flow after run r18's misses. A clean checkout of
commit 997a43d ran ``make signoff`` once, into an empty build folder, with no
stage carried over. Thread counts were pinned as in r18: the partition's flow
at 6, the die's at 8, the whole runs at 6 (partition), 8 (die) and 4 (the
die's extra rules). It started at 02:54 UTC; the die's GDS was written after
7,867 s.

The partition signs off again. The die passes 28 checks and fails two, each
by one item: setup at func slow by 11 ps on one endpoint, and one Metal2
space marker at FITST's top edge. Both have fixes on main after 997a43d,
and run r19e below shows them on r19's own database. No clean rebuild has
shown them yet.

What changed since run r18
--------------------------

* The ring's inputs get the scan port budget against clk_scan in the flow's
  constraints (78436d7), so the stages repair their shift hold. The clock
  tree stage put a hold cell of 1.48 ns (slow corner) behind
  ``u_pad_ring_latch``, and func setup on those paths kept 48.7 ns there.
* The clock-tree stage connects the supply pins of the four scan clock delay
  cells itself (0a20069), since ``global_connect`` skips a dont_touch
  instance.
* signoff/pending is empty.

The flow, stage by stage
------------------------

The partition's figures equal r18's, stage by stage (its inputs did not
change): final setup +0.238 ns, hold +0.075 ns at fast, 1,006,630 um routed
with 0 violations, 392,536 um2 of cells (66%).

Die (8 threads):

============================== ============================================
Stage                          Figure
============================== ============================================
Placement                      -4.125 ns (estimate), 370 s
Clock trees                    -4.542 ns, hold +0.095 / +0.048 ns, 177 s;
                               before repair hold -1.493 ns at slow
Global route, before repair    -4.619 ns, 35 pins over a limit
Global route, after repair     -2.651 ns (tns -131.4 ns), 24 pins (the
                               board-loaded pad pins), 1,650 s
Detailed route                 3,639,404 um, 0 violations, 1,137 s
ECO round 1                    from -2.294 ns, hold -0.565 / -0.150 ns;
                               2,502 nets routed again, 1,077 s
ECO round 2                    from -1.327 / +0.047 ns, 372 nets, 1,112 s
eco3 (scripted resize)         from -0.213 / +0.077 ns; four passes, 42
                               cells stronger, +0.101 ns before routing;
                               101 nets routed again, 792 s
Final stage                    hold +0.099 / +0.079 ns; 6,749 clock pins at
                               typical, none over 150 ps (worst the
                               partition's clock pin, 119.9 ps); 236 s
GDS (seal and fill)            1,036 s
============================== ============================================

The ECO figures are setup at func slow and hold at slow / fast, on the
extraction of the stage before. Detailed routing began 0.4 ns further from
met than in r18 (-2.294 against -1.619 ns), and the two rounds and the resize
left the die 11 ps short after its nets were routed again: the resize read
+0.101 ns on eco2's wires, and the final extraction -0.011 ns. The flow's
final stage lists 25 pins over a Liberty limit at each corner, the 24
board-loaded pad pins and ``clkbuf_leaf_155_u_core.u_fit.gated_clk/X`` at
a fanout of 10 against 8, where global routing hung two antenna diodes on a
leaf that the stray-register moves had filled to 8; signoff counts antenna
diodes as capacitance and not as fanout, and passes it.

Whole runs
----------

corr-r19, the partition's whole run at ``-j 6`` with ``--record``, ended
``SIGNOFF PASS gbb_corr: 28 passed``: setup +0.2185 ns, hold +0.0687 ns,
11.89 mW, r18's figures again.

top-r19, the die's whole run at ``-j 8`` with ``--record``, ended
``SIGNOFF FAIL havre_gbb (not signed off): 28 passed; failed: drc, slack``:

=============== ======= ===================================================
Check           Result  Figure or line
=============== ======= ===================================================
slack           FAIL    38 of 39 items; ``setup/func/slow_1p08V_125C``
                        -0.011198 ns, ``u_core.smst_wdata[7]_reg/Q`` to
                        ``u_core.u_obs.multiplicand[48]_reg/D``, 1 of
                        14,180 endpoints. Every other item meets: func
                        setup +0.710 / +0.802 ns (typical / fast), shift
                        setup +0.359 ns (slow), hold +0.079 ns (func fast)
                        and +0.099 ns (shift slow, the ring's inputs
                        included)
drc             FAIL    1 marker, rule M2.b (Metal2 space 0.21 um) at
                        (2639.64, 879.48), FITST's top edge
clocks          pass    16 of 16; port skew at worst 0.312 ns (shift slow,
                        against 1.2); clock slew at worst 109.07 ps
grid            pass    11 of 11, the delay cells' supply pins included
ir              pass    VDD 0.353%, VSS 0.297% (2% allowed)
lvs             pass    28 of 28
electrical      pass    19 of 19
gatesim         pass    24 of 24
power           pass    60.73 mW (typical corner, the workload)
mutants         pass    28 of 30 (93.3%), control 19 of 20 (95%)
coverage        pass    99.5% of lines, 99.3% of branches
levels, goals   pass    corr-r19 found; 9 of 9 goals
=============== ======= ===================================================

The setup miss is one path behind a hold cell. ``hold28580``, an
``sg13g2_dlygate4sd3_1`` of 0.770 ns at the slow corner that the clock-tree
stage put on ``u_core.smst_wdata[7]_reg/Q``, delays both of that net's
branches, and the other branch needs part of it for hold. The drc marker is
the same fault as r18's at another pin of the same SRAM edge: the router's
wire runs over the pin's end and turns off it 0.045 um to one side, and the
deck measures 0.2099 um corner to corner across the wire. The router
reported no violation.

With ``--record`` both runs wrote their figures to runs/signoff.csv, the
die's from a failing run.

top-r19-extra, the kit's extra rules on the same final GDS (``--only drc``
with ``extra_rules = true``, ``-j 4``, 105 minutes), failed drc on 3 of 4
items passed, its one failing item the same M2.b marker at
(2639.64, 879.48) as top-r19's; the extra decks added no failing item.
make/signoff.sh ended ``make signoff: gbb_corr PASS, havre_gbb FAIL, extra
rules FAIL, own scripts 9 passed 1 failed, 14192 s``.

Own scripts
-----------

* the die's flow checks (``make check-top``) and both floorplan checks
  pass (928,260 um2 of the die's cells and 357,667 um2 of the partition's
  placed, 0 misses);
* the scan shift simulation passes through all 8 chains of the die (9,405
  flops) and the partition's 3 (2,676);
* the four-state run passes;
* flat timing, the partition inside: func slow setup -0.011 ns (FAIL, the
  same path), hold +0.250 ns; func fast +0.802 / +0.063 ns; shift slow
  +0.359 / +0.099 ns; shift fast +5.171 / +0.063 ns;
* the capture cycle passes: setup +0.359 / +5.171 ns, hold +0.141 /
  +0.079 ns (slow / fast);
* electromigration: the partition at 0.573 of the limit (VDD Via1), the die
  at 0.828 (VDD Via1), 0 of 760,059 segments over;
* ``make handoff``: 24 views of both levels, check PASS.

Fixes after r19, and run r19e
-----------------------------

Two commits on main after 997a43d fix the two misses:

* 7f3f197 (flow/gds.py): where a routed wire meets a macro pin with such a
  notch, the stream fills it with a strip of the same net, as long as the
  space rule, which lines the wire's edge up with the pin's. On r18's
  database it found and filled exactly the one notch of r18's marker, and
  ``signoff run --only drc`` on that GDS passed (3 of 3 items, 2,451 s). On
  r19's final database it found exactly one, at r19's marker.
* 4092b27 (Makefile, flow/eco_resize.tcl): a fourth ECO stage, eco4, runs
  the scripted resize once more on eco3's own extraction. Before resizing,
  it shortens or bypasses a hold cell that sits on a path under the setup
  margin, and a resize pass that leaves setup worse is undone. On r19's
  path, moving the setup branch ahead of ``hold28580`` read +0.037 ns of
  setup but -0.077 ns of hold, an ``sg13g2_dlygate4sd1_1`` -0.003 ns of
  hold, and an ``sg13g2_dlygate4sd2_1`` +0.037 / +0.034 ns, which it kept.
  Resizing alone had taken setup to -0.031 ns.

Run r19e ran eco4 on r19's eco3 database in a folder of its own, then the
final stage, the stream with 7f3f197's gds.py, and the die's whole run
(``signoff run``, ``-j 8``, no ``--record``) from a checkout of 4092b27
against corr-r19. eco4 took ``hold28580`` to ``sg13g2_dlygate4sd2_1`` and
11 cells stronger (setup +0.086 ns before routing) and routed 26 nets again.
The flow's per-mode timing of its final database read func slow setup
+0.089 ns and hold +0.053 ns at fast, shift slow +0.363 / +0.099 ns. The
stream filled one notch, at r19's marker.

top-r19e ended ``SIGNOFF FAIL havre_gbb (not signed off): 30 passed;
failed: record``. slack passes 39 of 39 (setup +0.0886 ns, hold
+0.0532 ns), drc 3 of 3 (0 markers), LVS 28 of 28, and grid, ir, clocks,
electrical, gatesim, power (60.73 mW), mutants and coverage pass as in
top-r19. record compares the figures with the checkout's runs/signoff.csv,
which at 4092b27 still held r18's: it failed on hold (0.053224 ns against
r18's recorded -0.87105, within 0.167) and on excepted endpoints (5,990
against 5,984, within 2%). r19's recorded figures (5,990 endpoints, hold
+0.079 ns) lie within those bounds, but record was not run against them,
since signoff cannot run it alone. top-r19e is not a clean rebuild: the
stages up to eco3 are r19's, and a clean build of main would also run the
changed resize script in eco3.

Open
----

* Both fixes need a clean ``make signoff`` run of main to count for the
  closure (about 4 hours at these thread counts: 14,192 s for r19).
* ``test=core_reset_writes`` is in the bench but not in design.json's run
  list, so signoff has never run it; the interface's rule for a second
  indirect write latched during a core reset rests on the RTL alone.
