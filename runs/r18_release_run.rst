Run r18: release 1.0, both levels from an empty build folder with ``make signoff``
==================================================================================

Run r18 is the release run. A clean checkout of commit 3942492 ran
``make signoff`` once, into an empty build folder, with no stage carried
over and no commit in between. Thread counts were pinned: the partition's
flow at 6, the die's at 8, the whole runs at 6 (partition), 8 (die) and 4
(the die's extra rules). It started at 21:00 UTC; the die's GDS was written after 8,491 s.

Run r17 came first, on commit b209f2f, in an empty folder of its own. It
found two faults, below; the release commit fixes the first, and the second
is open.

What changed since run r16
--------------------------

* Scan clock into the IF and ring trees (b209f2f, flow/cts.tcl). In test
  mode every tree runs on scan_clk through the multiplexer at its root, and
  the IF and ring trees are about 1.2 ns shallower than the core tree at the
  slow corner: top-r16 failed ``port_skew/shift/slow_1p08V_125C/clk_scan``
  at 1.3248 ns against 1.2 ns. The clock-tree stage now puts two
  ``sg13g2_dlygate4sd3_1`` cells ahead of the A1 pin of the IF and of the
  ring clock multiplexer, which carries scan_clk alone, so the functional
  clocks do not see them. On r16's clock-tree database with placement
  estimates each cell gave about 0.55 ns at the slow corner, and two took
  the ring's port registers from a mean arrival of 2.407 to 3.512 ns and
  the IF's from 2.474 to 3.571 ns, against 3.653 ns over a sample of all
  registers.
* The die's last repair (3942492, flow/eco_resize.tcl). The third ECO round
  of flow/eco.tcl crashed in r17 (below). The die now has two such rounds,
  and its third stage, eco3, is a scripted resize on the second round's
  database and extraction with no repair command in the session: in each
  pass, every cell on a path under the 0.1 ns setup margin at the slow
  corner whose own delay is 0.15 ns or more takes its next stronger master
  (a buffer or inverter of drive 1 or 2 goes to drive 8), the design is
  timed again on the same wires, and a pass that would leave hold negative
  is undone. The changed cells are legalized with the others locked, and
  only the nets on changed or moved cells are routed again. It replaces
  r16's list of named instances, which a rebuild could not meet.
* The pending list is empty.

Run r17 (commit b209f2f)
------------------------

r17 built the partition (its whole run corr-r17 ended ``SIGNOFF PASS
gbb_corr: 28 passed``) and the die through its second ECO round, with the
same figures as r16 up to the clock trees (placement -4.161 ns, clock trees
-4.587 ns), the delay cells in place. Its third ECO round crashed in its
first setup repair: signal 11 in ``grt::GlobalRouter::addDirtyNet`` under
``SwapPinsMove::swapPins``, on the paths to
``u_core.u_fit.acc_shape_en_reg``, the same endpoint and the same fault as
r16's fourth round (there under ``SizeUpMove``). In both, the round's first
``repair_design`` had found nothing to buffer, so a cell or pin swap was the
session's first edit; in every round that did not crash, ``repair_design``
had inserted buffers first. Sessions on r17's second-round database tried:

====================================================== =====================================
Change to the round                                    Result
====================================================== =====================================
the database's routing guides removed first            crash, same place
``est::set_parasitics_src placement`` after the SPEFs  crash, same place
a net created and destroyed first                      crash, same place
guides loaded first (``grt::have_routes``)             setup repaired, then RSZ-0074 in the
                                                       last ``repair_design`` ("failed to
                                                       build tree from global routes")
the same, inside ``global_route -start_incremental``   RSZ-0074 in hold repair
a fresh ``global_route`` before the last repair_design RSZ-0074 there
the scripted resize (0.25 ns threshold)                6 cells, setup -0.209 to -0.001 ns
the scripted resize (0.15 ns threshold)                29 cells, setup -0.209 to +0.102 ns
====================================================== =====================================

The last line is the release flow's eco3. On r17's folder, carried on to
3942492 (whose stages up to the second round have the same inputs, so they
were kept), the resize, the final stage and the GDS ran 45 minutes ahead of
r18, and the flow's own per-mode timing of that final database (flow/mode_timing.tcl)
read func slow setup +0.102 ns, and shift hold -0.871 ns at the slow corner:

* Shift hold at the ring's inputs. The shift mode's constraints give
  ``ring_in`` and ``ring_latch`` the scan port budget against clk_scan at
  its pin (10 ns max, 2 ns min). With the ring tree two delay cells behind
  scan_clk, its input registers' clock arrives about 3.9 ns after scan_clk's
  pin at the slow corner, and the path from ``ring_latch`` through its pad
  to ``u_core.status_request_reg`` takes 0.83 ns, so hold misses by
  0.871 ns. At the typical and fast corners shift hold meets (+0.094 and
  +0.062 ns). The flow's constraints gave those two ports no clk_scan budget,
  so no stage repaired them. r18 has the same fault, since it was found after
  r18 had started. Commit 78436d7 on main after the release adds the budget
  to the flow constraints (on r17's clock-tree database the flow then reports
  the path, -0.44 ns on placement estimates); it takes effect from the die's
  floorplan on and has not been built.

The flow, stage by stage
------------------------

Partition (6 threads): synthesis 19,128 cells without buffers and ties
(2,676 registers); placement +0.749 ns (128 s); global route -0.127 ns, no
pin over a limit; detailed route 1,006,630 um, 0 violations (1,169 s); one
ECO round from +0.023 / +0.038 ns (200 nets routed again, 639 s); final
+0.238 ns setup, +0.075 ns hold at fast, no pin over a limit, worst clock
pin 54.3 ps at typical; 392,536 um2 of cells (66% of the partition's core).
These equal r16's figures: the scripts changed since act on the die alone.

Die (8 threads):

============================== ============================================
Stage                          Figure
============================== ============================================
Placement                      -4.161 ns (estimate), 662 s
Clock trees                    -4.587 ns, hold +0.130 / +0.037 ns, 250 s;
                               before repair hold -1.534 ns at slow (r16:
                               -0.930), the capture-mode paths between the
                               trees that the delay cells moved
Global route, before repair    -4.271 ns, 31 pins over a limit
Global route, after repair     -2.261 ns (tns -123.4 ns), 24 pins (the
                               board-loaded pad pins), 1,670 s
Detailed route                 3,617,326 um, 0 violations, 1,348 s
ECO round 1                    from -1.619 / -0.150 ns, 1,254 nets routed
                               again, 1,305 s
ECO round 2                    from -0.953 / +0.061 ns, 91 nets, 1,022 s
eco3 (scripted resize)         from -0.209 / +0.062 ns; one pass, 29 cells
                               stronger, +0.102 ns before routing; 69 nets
                               routed again, 0 antenna violations, 502 s
Final stage                    hold +0.087 / +0.062 ns; 6,747 clock pins at
                               typical, none over 150 ps (worst the
                               partition's clock pin, 100.3 ps); 246 s
GDS (seal and fill)            1,115 s; byte-identical to the GDS of r17's
                               folder carried on to 3942492 (sha256)
============================== ============================================

The ECO figures are setup at func slow and hold at the fast corner, on the
extraction of the stage before. The final stage's setup figure, -4.664 ns,
comes from its three-corner session, which mixes the corners in the
forwarded clock's latency (r16: -4.674 ns); every per-mode session meets it
(below). The die holds 2,519,467 um2 of cells and macros at the final stage
(57% of the core by the flow's count).


Whole runs
----------

corr-r18, the partition's whole run at ``-j 6`` with ``--record``, ended
``SIGNOFF PASS gbb_corr: 28 passed``: setup +0.2185 ns, hold +0.0687 ns,
IR 0.069%, 11.89 mW, mutants 27 of 30 (90%, control 85%), coverage 100% of
lines and branches, drc 0 markers, LVS clean; r16's figures again.

top-r18, the die's whole run at ``-j 8`` with ``--record``, ended
``SIGNOFF FAIL havre_gbb (not signed off): 26 passed; failed: grid, ir, drc,
slack`` (about 57 minutes, started at 8,500 s of the run):

=============== ======= ===================================================
Check           Result  Figure or line
=============== ======= ===================================================
slack           FAIL    setup +0.1019 ns (func slow); hold
                        ``hold/shift/slow_1p08V_125C`` -0.87105 ns,
                        ``ring_latch`` to ``u_core.status_request_reg/D``,
                        17 of 14,182 endpoints (all from ``ring_in`` and
                        ``ring_latch``); every other mode and corner meets
clocks          pass    16 of 16; port skew at worst 0.425 ns (r16 failed
                        at 1.3248 ns against 1.2); clock pins at typical at
                        worst 90.2 ps
grid            FAIL    ``pins``: the 8 supply pins of the four
                        ``scan_clk_delay_*`` cells are on no net
ir              ERROR   could not count those four cells' current, for the
                        same reason
drc             FAIL    1 marker, rule M2.b (Metal2 space 0.21 um) at
                        (2296.44, 879.48), on the top edge of
                        ``u_core.u_fitst.u_macro``; no standard cell lies
                        within 3 um
lvs             pass    28 of 28
electrical      pass    19 of 19; the 12 output pads' board load held to
                        their tables' range
gatesim         pass    24 of 24, the test-mode run on the stitched final
                        netlist included
power           pass    60.48 mW (typical corner, the workload)
mutants         pass    28 of 30 by the design's own bench (93.3%),
                        control 19 of 20 (95%)
coverage        pass    99.5% of lines, 99.3% of branches
levels, goals   pass    the partition's passing run corr-r18 found; 9 of 9
                        goals
=============== ======= ===================================================

Two of the four come from one fault of the release flow: the clock-tree
stage marks the four delay cells dont_touch, and ``global_connect`` skips
such an instance (``ODB-0383``), so their supply pins stayed on no net. In
the layout the cells sit on the rows' rails (LVS passes), but signoff's grid
check fails them and its IR check cannot count their current. Commit
0a20069 joins the pins in the stage itself. The slack miss is the shift
hold at the ring's inputs that r17's folder showed first (above; fix
78436d7). The drc marker is new: r16's layout had none at that place, and
the detailed router reported 0 violations; it lies on FITST's top edge,
where signoff reads the SRAM as a black box, and it was located by its
coordinates only.

With ``--record`` both runs wrote their figures to runs/signoff.csv, the
die's from a failing run.

top-r18-extra, the kit's extra rules on the same final GDS (``--only drc``
with ``extra_rules = true``, ``-j 4``, 103 minutes) failed drc on 3 of 4
items passed: its one failing item is the same M2.b marker at
(2296.44, 879.48) as top-r18's. The extra decks themselves added no
failing item. make/signoff.sh ended ``make signoff: gbb_corr PASS,
havre_gbb FAIL, extra rules FAIL, own scripts 7 passed 3 failed, 14661 s``.

Own scripts
-----------

From make/signoff.sh's own checks on the final databases:

* the die's flow checks (``make check-top``) pass every item, grid_VSS
  included (the notch row's rail, fixed after r16);
* the scan shift simulation passes through all 8 chains of the die (9,405
  flops) and the partition's 3 (2,676);
* flat timing, the partition inside: func slow setup +0.066 ns, hold
  +0.148 ns; func fast setup +0.761 ns, hold +0.062 ns; shift slow setup
  +0.473 ns and hold -0.871 ns (FAIL, the ring's inputs above); shift fast
  hold +0.062 ns;
* the capture cycle: setup +0.473 / +5.252 ns, hold -0.871 / +0.062 ns
  (slow / fast): FAIL, on the same paths;
* the four-state run passes (no X or Z on out_clk, out_valid, pps,
  ring_out);
* both levels' floorplan checks pass (the die's 928,289 um2 of cells and
  the partition's 357,667 um2 placed, 0 misses);
* electromigration of the partition's supplies passes at 0.573 of the
  limit (VDD Via1, on corr-r18's currents);
* electromigration of the die's supplies fails to run: it reads the
  currents of signoff's IR check, which top-r18 could not count (``em_check:
  FAIL, input not read``); r16's die passed at 0.754 of the limit;
* ``make handoff``: 24 views of both levels, check PASS (clock-to-output
  0.777 to 1.783 ns for the partition, 2.601 to 6.435 ns for the die).

The flow's own per-mode timing of the final database (a report, not a
check): func setup +0.102 / +0.663 / +0.761 ns and hold +0.148 / +0.094 /
+0.062 ns (slow / typical / fast); shift setup +0.473 / +3.512 / +5.252 ns,
hold -0.871 / +0.094 / +0.062 ns; 6,747 clock pins at typical, none over
150 ps.

Margins
-------

The ECO rounds repair to +0.1 ns of setup and +0.08 ns of hold over
signoff's own limits with its corner factors, and the scripted resize to
+0.1 ns of setup, so that re-routing the changed nets and the final
extraction cannot take a met path below zero. The flow's per-mode timing of
the final database reads func slow setup
+0.102 ns and hold +0.062 ns at fast: setup reaches the target, hold does
not (a removal check that hold repair does not take, as in r16).

Open
----

Release 1.0 stands with these misses of the die, each a row of
signoff/pending:

* shift hold at the slow corner at ``ring_in`` and ``ring_latch``
  (-0.871 ns; fix 78436d7 on main, not built): the flat timing and the
  capture cycle fail on the same paths;
* grid and ir, the delay cells' supply pins (fix 0a20069 on main, not
  built); r16's IR on the same grid without those cells was 0.373%;
* drc, one Metal2 space marker on FITST's top edge, not yet located to a
  net.

Both fixes change the die from its floorplan (the constraints) and its
clock trees on, so they need a new ``make signoff`` run. The crash of a
repair round whose first edit is a swap is not understood (Run r17 above);
the scripted resize stands in for the third round.
