Run r16: both levels from an empty build folder with ``make signoff``
====================================================================

Run r16 built both levels with ``make signoff`` from a checkout of commit
04a236e into an empty build folder, and was continued in that folder on
later commits as each fault that it found was fixed. The stages keep their
results by the content of their inputs, so a stage ran again only where an
input had changed. The commits after 04a236e changed no input of any stage
from the floorplan to detailed routing; synthesis ran again on 74bc8d5 and
84a648f (simulation-only RTL changes) and wrote byte-identical netlists at
both levels, so nothing after it ran again. It is therefore not the one
clean run from an empty folder that a release needs, and release 1.0 is not
made from it. Thread counts were pinned throughout: the partition at 6, the
die at 8, the signoff runs at 6 (partition), 8 (die) and 4 (extra rules).

What was run, in order
----------------------

===================== ========= ==============================================
Step                  Commit    What happened
===================== ========= ==============================================
make signoff          04a236e   From the empty folder: the partition to its
                                GDS and views, and the die through detailed
                                routing beside it. The die's flow checks on
                                its placed database then failed, and
                                make/signoff.sh stopped the build there.
make signoff          f7d866c   The die's flow checks became an own check
                                that does not stop the build. The die's
                                three ECO rounds, final stage and GDS ran.
                                The partition's whole run failed gatesim
                                (below), and the run was stopped.
make signoff          74bc8d5   Functional-mode checks of the RTL behind a
                                flag that the test-mode run clears. Both
                                synth stages ran again, with byte-identical
                                netlists. The own scripts ran on the third
                                round's database; flat timing failed at
                                -0.792 ns, and the run was stopped.
make signoff          d7b348f   A fourth ECO round of the same kind. It
                                crashed (below); the commit was reverted.
make gds-top          2f17ff6   The scripted ECO stage eco4 (one cell
                                resized), the final stage and the GDS.
signoff runs          84a648f   The flag outside SYNTHESIS and in gbb_out's
                                assertion; the partition's whole run
                                corr-r16, then the die's whole run top-r16
                                and the extra rules top-r16-extra on the
                                final GDS, and the own scripts by hand.
===================== ========= ==============================================

Faults that the run found
-------------------------

* The die's flow checks (``make check-top``) had not run on the die's
  placed database in any build that is kept (r13 to r15 have no check log),
  since no later stage needs them. On r16's
  placed die they failed on two items. ``check_setup`` listed ``out_clk``,
  the port that the forwarded clock clk_out leaves by, and the first flop of
  tmark's synchronizer, which only the ``set_max_delay`` from its port
  constrains (slack +6.024 ns). flow/check_flow.tcl now counts both as
  constrained and lists each in its log; a scratch SDC without tmark's
  ``set_max_delay`` and without out_valid's output delays makes it fail on
  both. ``check_power_grid`` found 19 cells of the row under the notch's
  lower edge, east of the notch's west edge, with no VSS rail before
  fillers: the notch's Metal1 obstruction starts on the notch line, and the
  row's upper rail, centred on that line, stops at x = 2,037.86 um. The
  fillers' rails join those cells to the grid in the final layout, which
  LVS judges. The fix (obstructions from 0.5 um above the line, so the
  rail runs on to x = 2,219.04 um) gave the same placement figures on the
  same synthesis (setup -4.161 ns, tns -37.357 ns) and passed every item of
  check_flow, but it changes the floorplan stage
  and every stage after it, so it came back only after r16 (see Open).
* The partition's whole run on f7d866c failed gatesim in its test-mode run,
  synthesized and final netlists at every seed:
  ``gbb_obs.sv:129: snapshot arrived before the last one was written``.
  In that run the partition is a netlist inside the RTL of the top, and in
  test mode its scan flops shift the data onto its outputs, so the
  functional-mode checks of the units that it feeds fire. The checks of
  gbb_obs, gbb_dump_queue and gbb_sum, and then gbb_out's launch
  assertion (which failed on d7b348f at seed 2 and with ones, line 198),
  now read ``gbb_pkg::functional_checks``, which the bench clears in its
  test-mode run. The flag first stood inside ``ifndef SYNTHESIS``, which
  signoff's design item counts as code that one tool reads and another
  does not; it now stands outside, and no logic reads it. The
  synthesized netlists of both levels are byte-identical with and without
  the change.
* The bench's test-mode run itself failed on the stitched die in top-r15b
  (the pending row of r15). Its record monitor now collects records in
  functional mode only, since out_valid and out_clk come from flops on the
  chains of a stitched netlist, and the check that out_data reads 0 before
  the first shift is left out, since the chain ends show their flops'
  state. A check that out_valid reads 0 after the zeros is new; it failed
  on a scratch RTL with out_valid forced high during shift. On r15's final
  netlist (signoff's compile of top-r15b, rebuilt with the new bench) the
  run passed at seeds 1, 2 and 3 with random initial state, 133 checks each.
* The third ECO round's own edit broke setup. Its first ``repair_design``
  put ``fanout30243``, a buf_1, on the net of
  ``u_core.u_fit.u_acc.read_ray_reg``, which the second round's hold
  buffers had given a ninth load. On the placement estimate the round read
  +0.104 ns at ``u_core.u_fit.acc_shape_en_reg``; routed and extracted, the
  path read -0.792 ns at func slow (1.11 ns through the buffer), in the flat
  timing and the flow's per-mode timing alike. A fourth round of the same
  kind (d7b348f) began from -0.792 ns, in agreement, and crashed in its first
  setup repair: signal 11 in ``grt::GlobalRouter::addDirtyNet`` under
  ``SizeUpMove``'s ``swapMaster``. The same swap in a session of its own did
  not crash. The die's last repair is now the scripted stage eco4
  (flow/eco_resize.tcl), which gives the cells of a committed list
  (flow/eco_havre_gbb.resize) their new masters in place, legalizes them
  with the other cells locked and routes only the nets on changed or moved
  cells. Its list holds one line, fanout30243 to buf_8: 2 nets routed
  again, 0 antenna violations, and func slow setup +0.059 ns.

The flow, stage by stage
------------------------

Partition (6 threads): synthesis 19,128 cells without buffers and ties;
placement +0.749 ns; global route -0.127 ns, 0 pins over a limit; detailed
route 1,006,630 um, 0 violations (1,238 s); one ECO round from +0.023 ns
(200 nets routed again); final +0.238 ns setup, +0.075 ns hold (fast), no
pin over a limit, worst clock pin 54.3 ps at typical.

Die (8 threads):

============================== ============================================
Stage                          Figure
============================== ============================================
Placement                      -4.161 ns (estimate), 658 s
Clock trees                    -4.587 ns, hold +0.066 / +0.037 ns, 300 s
Global route, before repair    -4.177 ns, 31 pins over a limit
Global route, after repair     -2.232 ns (tns -150.9 ns), 24 pins (the
                               board-loaded pad pins), 1,675 s
Detailed route                 3,623,749 um, 0 violations, 1,736 s
ECO round 1                    from -2.307 / -0.189 ns, 1,146 nets routed
                               again, 1,169 s
ECO round 2                    from -0.616 / +0.058 ns, 170 nets, 953 s
ECO round 3                    from -0.013 / +0.058 ns, 68 nets, 898 s
eco4 (resize list)             from -0.792 ns, 1 cell, 2 nets, 407 s
GDS (seal and fill)            1,122 s
============================== ============================================

The ECO figures are setup at func slow and hold at the fast corner, on the
extraction of the round before. The global-route stage's repair at 30%
margins (5a3bc53) ran here for the first time: on r15's clock-tree database
(a trial at 6 threads) it took global-route setup from -3.608 ns to
-0.496 ns, where r15 had -0.975 ns without the margins; on r16's own tree,
whose placement and tree come from the current flow, it ended at -2.232 ns
in the fit accumulator's adder paths (``u_core.u_fit.u_acc``), and detailed
routing started far from met. The ECO rounds closed it; the global-route
stage repairs no setup, since repair_timing on global-route parasitics had
not finished a pass in 30 minutes on r13's tree.

The final database, as the flow times it one mode and corner a session
(flow/mode_timing.tcl, commit 84a648f):

============================== ===========================================
Figure                         r16 final
============================== ===========================================
func setup slow / typ / fast   +0.059 / +0.674 / +0.770 ns
shift setup slow / typ / fast  +0.623 / +3.581 / +5.281 ns
hold slow / typ / fast         +0.100 to +0.160 / +0.101 / +0.058 ns
Slew, capacitance, fanout      only the 24 board-loaded pad pins
Clock pins at typical          6,747, none over 150 ps, worst 105.1 ps
                               (the partition's clock pin)
============================== ===========================================

Own scripts on the final database: flat timing func slow +0.059 ns and hold
+0.058 ns at fast; the capture cycle setup +0.623 / +5.281 ns and hold
+0.100 / +0.058 ns (pass); the scan shift simulation passes on both levels'
final netlists (8 chains of 1,175 to 1,176 flops, 9,405 in all; the
partition's 3 of 892). The four-state run and the floorplan checks of both
levels passed on 74bc8d5 (their inputs did not change after); the die's
flow checks failed on grid_VSS alone.

The margins are thin. Setup at func slow is +0.059 ns, under the ECO
rounds' target of +0.1 ns, and hold at fast is +0.058 ns, under their
+0.08 ns, on a removal check from ``u_core.u_rst.core_sync_q_reg`` to
``u_core.u_cfg.ch_enable[2]_reg/RESET_B`` that hold repair does not take.

Whole runs
----------

corr-r16, the partition's whole run on r16's layout from a checkout of
84a648f at ``-j 6`` with ``--record`` (33 minutes), ended
``SIGNOFF PASS gbb_corr: 28 passed``:

=============== ======= ===================================================
Check           Result  Figure or line
=============== ======= ===================================================
slack           pass    setup +0.2185 ns, hold +0.0687 ns
gatesim         pass    24 of 24, the test-mode run with the partition's
                        synthesized and final netlists included
drc, lvs        pass    0 markers; 9 of 9
ir, power       pass    VDD 0.0645%, VSS 0.0689%; 11.89 mW
mutants         pass    27 of 30 (90%), control 17 of 20 (85%)
coverage        pass    100% of 428 lines and 122 branches
=============== ======= ===================================================

The same partition's run on f7d866c (then on d7b348f) failed gatesim on the
functional-mode checks above, and on d7b348f also design, on the flag's
``ifndef SYNTHESIS``. ``make em-corr`` on corr-r16's currents passes at
0.573 of the technology LEF's limit (VDD Via1).

top-r16, the die's whole run on r16's final database and GDS from a
checkout of 84a648f at ``-j 8`` with ``--record`` (60 minutes), ended
``SIGNOFF FAIL havre_gbb: 28 passed; failed: clocks, levels``:

=============== ======= ===================================================
Check           Result  Figure or line
=============== ======= ===================================================
slack           pass    setup +0.0595 ns (func slow,
                        ``u_core.smst_rdata[27]_reg`` to
                        ``u_core.u_obs.multiplicand[24]_reg``), hold
                        +0.0576 ns (func fast); output setup +0.461 ns
electrical      pass    no pin over a limit; the 12 output pads' board
                        load is held to their tables' range
clocks          FAIL    port_skew/shift/slow/clk_scan 1.3248 ns against
                        1.2 ns, 4 of 503 port registers over; every clock
                        pin under 150 ps at typical (worst 99.7 ps)
gatesim         pass    24 of 24, the test-mode run on the stitched final
                        netlist included
drc, lvs        pass    0 markers in the main decks and density; 28 of 28
antenna         pass    0 nets
ir, power       pass    VDD 0.373%, VSS 0.298%; 60.47 mW
mutants         pass    28 of 30 by the design's own bench (93.3%),
                        control 19 of 20 (95%)
coverage        pass    99.5% of lines, 99.3% of branches
size, goals     pass    49,556 cells (at most 58,500); 9 of 9 goals
levels          FAIL    an artefact of how the run was started, below
=============== ======= ===================================================

The clocks miss is the design's. In shift mode every tree runs on
clk_scan, and the ring and IF trees reach their registers from 2.33 ns
(``u_core.u_ring.shift[160]_reg``, ``u_core.u_capture.pps_offset[7]_reg``;
the ring tree's 274 pins lie between 2.33 and 2.52 ns) while the mean clock
pin of clk_scan is at 3.651 ns. Registers that ports reach sit on all the
trees, so their spread is 1.325 ns. In func mode each of those trees is a
clock of its own and meets its port skew (clk_ring 0.161 ns, clk_if
0.113 ns, clk_core 0.081 ns). r15, whose trees came from r13's database,
passed the same item. It stands in signoff/pending.

The levels miss is not the design's. top-r16 was started by a loop that
waited for the partition run's end marker, and a marker of the earlier,
failed partition run was still there, so top-r16 began eight minutes before
corr-r16 ended and took the earlier run's report (``signoff-corr-d ... says
FAIL, but changed since: rtl/gbb_pkg.sv, rtl/gbb_out.sv``). With that folder
moved out of build/signoff, ``signoff run --only levels`` on the same
checkout passed (``levels 1 of 1``, run top-r16-levels, its own folder).
make/signoff.sh removes the marker before it starts the partition's run,
so a run of the script does not meet this.

With ``--record`` both runs wrote their figures to runs/signoff.csv; the
die's come from a failing run, which the record check compares against
from now on.

top-r16-extra, the kit's extra rules on the same final GDS (``signoff run
--only drc`` on a copy of the configuration with ``extra_rules = true``,
``-j 4``): drc passed in 132 minutes (``drc 3 of 3 items passed``). Extra
decks 0 to 4, density, front, back and wells report 0 markers. Deck 5
reports 89 M2.d and 19 M3.d markers, which signoff does not count; all 108
lie inside the partition's outline (440.0, 797.58) to (1,156.16,
1,655.64), as deck 5's 118 did in top-r15-extra, where the files showed
signoff's black-box copy of the partition without the vias that the layout
has. This run's markers were located by their coordinates only.

Open
----

* The die's port skew in shift mode (pending row ``havre_gbb:clocks``):
  delay on scan_clk's inputs to the ring and IF clock muxes acts in test
  mode alone; at least 0.125 ns meets the item, about 1.2 ns reaches the
  mean. It needs the die's trees built again.
* Release 1.0 needs one ``make signoff`` of one commit from an empty build
  folder. After r16 the floorplan keeps the notch row's rail, so such a
  run rebuilds the die from its floorplan, and the resize list of eco4
  names r16's instances and stops a rebuild that names them otherwise: the
  list must be read again on the new third round, or the fourth round's
  crash found and a repair round used in its place.
* Margins: setup +0.059 ns and hold +0.058 ns on the die are under the ECO
  rounds' targets (+0.1 and +0.08 ns). A clean rebuild can flip them.
* The die's global-route stage ends about 2.2 ns short on the current
  flow's own tree (r16), against -0.5 ns on r15's tree; the ECO rounds
  close it.
* Noticed and left alone: the final stage's report mixes corners in the
  forwarded clock's latency (-4.674 ns at out_data[1] with three corners
  loaded, met in every per-mode session); doc/pads.rst, doc/bus_plan.rst and
  doc/integration.rst still quote r15 and top-r15.
