Run r22: release 1.1, both levels from an empty build folder with ``make signoff``
=================================================================================

Run r22 is the release run of release 1.1. A fresh clone of commit 109956b
ran ``make signoff`` once, into an empty build folder, with an empty pending
list and no commit in between. It started at 16:08 UTC. Thread counts were
pinned as in r18 to r21: the flows of the partition at 6 and of the die at
8, the whole runs at 6 (partition), 8 (die) and 4 (the die's extra rules).
109956b differs from r21's commit 5eea21b only in the README and the run
records, so r22 is the build from an empty folder that r21 was not.

Results:

* corr-r22 ended ``SIGNOFF PASS gbb_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record``.
* top-r22 ended ``SIGNOFF PASS havre_gbb: 30 passed; not applicable: frozen, rebuilt, faults, record``.
* top-r22-extra, the kit's extra rules on the same GDS (``--only drc`` with
  ``extra_rules = true``, ``-j 4``), passed drc: 863 KLayout rules with
  density, 0 markers, 7,260 s. It ended ``SIGNOFF PARTIAL havre_gbb_extra
  (not signed off): 1 passed``, since only drc was run.
* make/signoff.sh ended ``make signoff: gbb_corr PASS, havre_gbb PASS,
  extra rules PASS, own scripts 10 passed 0 failed, 16830 s``, and printed
  ``make signoff: feed points unchanged``.

Every figure of r22 equals r21's. The final GDS of both levels and the
die's final netlist are byte-identical to r21's (sha256 88b0a9ea25db80f1...
for the die's GDS, 1475e4605243f496... for the partition's, fbc32c95f526d908...
for the die's netlist), and r22's ``--record`` wrote runs/signoff.csv with
the same content as r21's. Only the stage times differ, since other work ran
beside r22 (trial runs of the die to global route and CI), and the machine
carried up to about 26 runnable threads on its 15 cores for part of the run.

The flow, stage by stage
------------------------

Partition (6 threads): placement +0.749 ns, clock trees +0.286 ns, global
route -0.127 ns, 1,006,630 um routed with 0 violations, one ECO round to
+0.238 ns setup and +0.297 / +0.075 ns hold, 1,007,731 um after it.

Die (8 threads):

============================== ============================================
Stage                          Figure
============================== ============================================
Placement                      -4.125 ns on the stage line (``clk_out``
                               -4.13 ns with ideal clocks, ``clk_core``
                               -0.12 ns), 304 s
Clock trees                    -4.542 ns, hold +0.095 / +0.048 ns, 173 s
Global route, after repair     -2.651 ns (TNS -131.4 ns), 24 pins over a
                               Liberty limit (the board-loaded pad pins),
                               overflow 0, 1,348 s
Detailed route                 3,639,404 um, 0 violations, 1,319 s
ECO round 1                    from -2.294 ns, hold -0.565 / -0.150 ns;
                               2,502 nets routed again, 1,609 s
ECO round 2                    from -1.327 ns, hold +0.022 / +0.047 ns;
                               372 nets, 1,367 s
eco3, scripted resize          from -0.213 / +0.077 ns; ``hold29455``
                               shortened (hold at fast +0.077 to +0.009 ns),
                               31 cells stronger; 82 nets, 993 s
eco4, scripted resize          ``hold29478`` bypassed and removed; 2 nets,
                               566 s
Final stage                    hold +0.099 / +0.012 ns; 6,749 clock pins at
                               typical, none over 150 ps (worst the
                               partition's clock pin, 119.9 ps); 331 s
Stream, seal and fill          one notch at a macro pin filled, Metal2 at
                               (2639.62, 879.58); 1,319 s
============================== ============================================

The final stage's three-corner report still prints -4.601 ns on the
forwarded clock, a figure that signoff does not read (main after release
1.1 leaves those checks out of that report). The flow's per-mode timing of
the final database (``make mode-timing``, one mode and corner a session)
against top-r22:

=================== ========================= ==========================
Mode, corner        Flow (setup / hold, ns)   signoff (setup / hold, ns)
=================== ========================= ==========================
func slow           +0.084 / +0.250           +0.083788 / +0.250107
func typical        +0.710 / +0.119           +0.710368 / +0.118906
func fast           +0.802 / +0.012           +0.801842 / +0.011878
shift slow          +0.359 / +0.099           +0.358604 / +0.098643
shift typical       +3.413 / +0.119           +3.412695 / +0.118868
=================== ========================= ==========================

Whole runs
----------

corr-r22 passed 28 checks: setup +0.2185 ns, hold +0.0687 ns, IR 0.069%,
11.89 mW, mutants 27 of 30 (control 17 of 20), coverage 100% / 100%.

top-r22 passed 30 checks:

=============== ======= ===================================================
Check           Result  Figure or line
=============== ======= ===================================================
slack           pass    Setup at func slow +0.083788 ns, from
                        ``u_core.smst_wdata[10]_reg/Q`` to
                        ``u_core.u_obs.multiplicand[55]_reg/D``. Hold at
                        func fast +0.011878 ns, from
                        ``u_core.smst_wdata[11]_reg/Q`` to
                        ``u_core.u_smst.u_macro/A_DIN[11]``. Shift: setup
                        +0.359 ns (slow), hold +0.099 ns (slow) and
                        +0.0119 ns (fast). Output setup +0.504 ns
                        (``out_data[2]``), output hold +6.275 ns
                        (``out_valid``), slow corner
drc             pass    591 KLayout rules with density, 0 markers
clocks          pass    port skew at worst 0.312 ns (against 1.2), clock
                        slew at worst 109.07 ps
ir              pass    VDD 0.353%, VSS 0.297% (2% allowed)
lvs             pass    28 of 28
gatesim         pass    the workload run on the final netlist from four
                        start states prints ``FIGURE
                        l1_read_latency_cycles 7``, ``FIGURE
                        l5_read_latency_cycles 7``, ``FIGURE
                        fit_window_cycles 2199``, ``FIGURE
                        record_window_cycles 2310`` and ``FIGURE
                        block_cycles 4303``, with ``281092 checks, 0
                        failed``; the RTL bench prints the same figures
power           pass    60.73 mW (typical corner, the workload)
mutants         pass    28 of 30, control 19 of 20
coverage        pass    99.5% of lines, 99.3% of branches
=============== ======= ===================================================

Own scripts
-----------

* The die's flow checks and both floorplan checks pass.
* The scan shift simulation passes through all 8 chains of the die (9,405
  flops) and the partition's 3 chains.
* The four-state run passes.
* Flat timing passes: func setup +0.084 / +0.802 ns, hold +0.250 /
  +0.012 ns; shift setup +0.359 / +5.171 ns, hold +0.099 / +0.012 ns
  (slow / fast).
* The capture cycle passes: setup +0.359 / +5.171 ns, hold +0.141 /
  +0.012 ns.
* Electromigration passes: the partition at 0.573 of the limit, the die at
  0.8277 (VDD Via1), 0 of 759,924 segments over.
* ``make handoff`` wrote 24 views of both levels, and flow/check_handoff.py
  passed: the partition's clock-to-output from 0.777 ns (fast) to 1.783 ns
  (slow), the die's from 2.545 ns to 6.328 ns. These are release 1.1's
  hand-off views (Havre-GBB integration notes).

The pad table and the bus tables were regenerated from r22 with
``make docs-tables DOCS_RUN=r22``. Apart from the run's name their content
equals r21's. The pictures of both routed levels (runs/*_routed_r22.png)
are byte-identical to r21's.

What differs from r21
---------------------

No figure. The stage times are longer (the die's first ECO round 1,609 s
against 1,100 s in r20), because trial runs and CI ran beside r22.

Open
----

* Hold at the fast corner is met by +0.012 ns, against the ECO rounds' own
  margin of +0.08 ns, because eco3 shortened ``hold29455`` for no gain in
  worst setup.
* The die still closes setup through four ECO stages after detailed
  routing, which starts at -2.294 ns.
* Release 1.1's bench does not run ``test=core_reset_writes``, and
  ``gbb_corr_flush.sv:111`` survives in the partition's control draw.

Main after release 1.1 addresses each of these (Havre-GBB runs, trial runs
t6 to t12); none of that is part of release 1.1.
