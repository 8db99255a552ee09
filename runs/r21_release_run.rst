Run r21: both levels signed off by ``make signoff``, after run r20 stopped in eco4
===================================================================================

Run r20 was ``make signoff`` of commit 11ef702, from a clean checkout into
an empty build folder, started at 07:50 UTC. Its pending list was empty. The
partition's whole run corr-r20 passed. The die's flow stopped in its fourth
ECO stage after 6,169 s, so no whole run of the die was made.

Commit 5eea21b fixes that stage. Run r21 was ``make signoff`` of 5eea21b
from a clean checkout, started at 09:46 UTC, in a copy of r20's build
folder. Each stage reruns when the content of its inputs changes (flow/stage.sh
hashes the input files, the command line and the variables that it reads).
5eea21b changes only flow/eco_resize.tcl, which is an input of eco3 and
eco4. r21 therefore kept r20's stages of the partition and of the die up to
eco2, and ran eco3, eco4, the final stage, the stream, the seal and fill and
every whole run again. Thread counts were pinned as in r18 and r19: the
flows of the partition at 6 and of the die at 8; the whole runs at 6
(partition), 8 (die) and 4 (the die's extra rules).

Results of r21:

* corr-r21 ended ``SIGNOFF PASS gbb_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record``.
* top-r21 ended ``SIGNOFF PASS havre_gbb: 30 passed; not applicable: frozen, rebuilt, faults, record``.
* The pending list stayed empty, and every own script passed.

r21 is not a build from an empty folder. Its stages up to eco2 are r20's,
from the same committed inputs. Those stages equal r19's figure for figure,
as listed in the next section.

Run r20 and the fix
-------------------

r20's stages of the die matched r19's, figure for figure, through eco2:

* placement -4.125 ns;
* clock trees -4.542 ns;
* global route -2.651 ns after repair;
* detailed route 0 violations;
* ECO round 1 from -2.294 ns, 2,502 nets;
* ECO round 2 from -1.327 ns, 372 nets.

eco3 ran the resize script of 4092b27. It did not move ``place26167`` ahead
of ``hold29455``, since that read hold -0.065 ns. It took ``hold29455``
from ``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd1_1`` and made 31 cells
stronger. That read setup +0.102 ns before its 82 nets were routed again,
and +0.039 ns on eco3's own extraction.

eco4 moved ``place26163`` onto the input net of ``hold29478``, which read
setup +0.039 to +0.084 ns with hold unchanged. ``place26163`` was that
delay cell's only load, so the cell was left driving nothing. The detailed
router then stopped with ``[ERROR DRT-0222] Pin hold29478/X is not visited
by any guide``, and the die did not build. make/signoff.sh ended ``make
signoff: FAIL, the die did not build; gbb_corr PASS``.

The fix (5eea21b, flow/eco_resize.tcl) removes a delay cell, with its
output net, when the move leaves it with no load. This path acts only when
a load is moved ahead of a delay cell. eco3 moves none, so r21's eco3 gave
r20's figures again.

A check on r20's eco3 database, in a scratch folder at 6 threads, ran
5eea21b's eco4 first:

* It removed ``hold29478``.
* It routed 2 nets again with 0 violations and 0 antenna violations, and
  wrote eco4.odb.
* A resize pass, which would have left setup at +0.065 ns, was undone.

The flow, stage by stage
------------------------

The partition's figures equal r18's and r19's, stage by stage:

* final setup +0.238 ns;
* hold +0.297 / +0.075 ns (slow / fast);
* 1,007,731 um routed after its ECO round, 0 violations;
* 392,536 um2 of cells (66% of its core).

Die (8 threads):

============================== ============================================
Stage                          Figure
============================== ============================================
Placement (r20)                -4.125 ns (estimate), 314 s
Clock trees (r20)              -4.542 ns, hold +0.095 / +0.048 ns, 156 s
Global route, after repair     -2.651 ns (tns -131.4 ns), 24 pins (the
(r20)                          board-loaded pad pins), 1,270 s
Detailed route (r20)           3,639,404 um, 0 violations; 11 antenna
                               violations repaired, 0 left; 1,161 s
ECO round 1 (r20)              from -2.294 ns, hold -0.565 / -0.150 ns;
                               2,502 nets routed again, 1,100 s
ECO round 2 (r20)              from -1.327 ns, hold +0.022 / +0.047 ns;
                               372 nets, 1,033 s
eco3, scripted resize (r21)    from -0.213 / +0.077 ns; ``hold29455``
                               shortened, 31 cells stronger, +0.102 ns
                               before routing; 82 nets routed again, 866 s
eco4, scripted resize (r21)    from +0.039 / +0.012 ns on eco3's extraction;
                               ``hold29478`` bypassed and removed, +0.084 ns;
                               2 nets routed again, 516 s
Final stage (r21)              hold +0.099 / +0.012 ns; 6,749 clock pins at
                               typical, none over 150 ps (worst the
                               partition's clock pin, 119.9 ps); 269 s
Stream, seal and fill (r21)    one notch at a macro pin filled, Metal2 at
                               (2639.62, 879.58), the place of r19's
                               marker; 1,088 s
============================== ============================================

The ECO figures are setup at func slow and hold at slow / fast, on the
extraction of the stage before. The stage times are wall-clock times. r20
ran alone for most of the die's flow, and r21's eco4 ran beside CI.

The flow's per-mode timing of the final database (``make mode-timing``,
one mode and corner a session) against top-r21:

=================== ========================= ==========================
Mode, corner        Flow (setup / hold, ns)   signoff (setup / hold, ns)
=================== ========================= ==========================
func slow           +0.084 / +0.250           +0.083788 / +0.250107
func typical        +0.710 / +0.119           +0.710368 / +0.118906
func fast           +0.802 / +0.012           +0.801842 / +0.011878
shift slow          +0.359 / +0.099           +0.358604 / +0.098643
shift typical       +3.413 / +0.119           +3.412695 / +0.118868
=================== ========================= ==========================

Each pair agrees to within 1 ps. The flow's final stage lists 25 pins over
a Liberty limit at each corner:

* the 24 board-loaded pad pins;
* one clock-tree leaf at a fanout of 10 against 8, where global routing
  hung two antenna diodes.

signoff counts antenna diodes as capacitance and not as fanout, and
electrical passes.

Whole runs
----------

corr-r21, the partition's whole run at ``-j 6`` with ``--record``, passed
28 checks. Its figures are r18's and r19's again:

* setup +0.2185 ns;
* hold +0.0687 ns;
* IR 0.069% (VSS), 0.0645% (VDD);
* 11.89 mW;
* mutants 27 of 30, control 17 of 20;
* coverage 100% / 100%.

top-r21, the die's whole run at ``-j 8`` with ``--record``, passed 30
checks:

=============== ======= ===================================================
Check           Result  Figure or line
=============== ======= ===================================================
slack           pass    39 of 39 items. Setup at func slow +0.083788 ns,
                        from ``u_core.smst_wdata[10]_reg/Q`` to
                        ``u_core.u_obs.multiplicand[55]_reg/D``. Hold at
                        func fast +0.011878 ns, from
                        ``u_core.smst_wdata[11]_reg/Q`` to
                        ``u_core.u_smst.u_macro/A_DIN[11]``. Shift: setup
                        +0.359 ns (slow), hold +0.099 ns (slow) and
                        +0.0119 ns (fast). Output setup +0.504 ns
drc             pass    3 of 3; 591 KLayout rules with density, 0 markers;
                        0 shapes missing from the GDS, 0 cells differing
clocks          pass    16 of 16; port skew at worst 0.312 ns (against
                        1.2); clock slew at worst 109.07 ps
grid            pass    11 of 11
ir              pass    VDD 0.353%, VSS 0.297% (2% allowed)
lvs             pass    28 of 28
electrical      pass    19 of 19
gatesim         pass    24 of 24
power           pass    60.73 mW (typical corner, the workload)
mutants         pass    28 of 30 (93.3%), control 19 of 20 (95%)
coverage        pass    99.5% of lines, 99.3% of branches
levels, goals   pass    corr-r21 found; 9 of 9 goals
=============== ======= ===================================================

With ``--record`` both runs wrote their figures to runs/signoff.csv. The
die's file changed from r19's in five places:

* setup -0.011198 to +0.083788 ns;
* hold +0.079258 to +0.011878 ns;
* cell area 1,043,970 to 1,043,820 um2;
* wire length 3,645,320 to 3,645,260 um;
* power 60.7332 to 60.7331 mW.

The extra rules
---------------

top-r21-extra ran the kit's extra rules on the same final GDS
(``--only drc`` with ``extra_rules = true``, ``-j 4``). drc passed 3 of 3
items: 863 KLayout rules with density and 0 markers, with 0 shapes missing
from the GDS. The run took 6,518 s and ended ``SIGNOFF PARTIAL
havre_gbb_extra (not signed off): 1 passed``, since only drc was run. r19's
GDS had failed these rules on its one M2.b marker. The stream of r21 filled
that notch, at the same place.

Own scripts
-----------

* The die's flow checks (``make check-top``) pass.
* Both floorplan checks pass, with 0 misses: 928,260 um2 of the die's cells
  and 357,667 um2 of the partition's were placed.
* The scan shift simulation passes through all 8 chains of the die (9,405
  flops) and the partition's 3 chains (2,676 flops).
* The four-state run passes.
* Flat timing, with the partition inside, passes:

  * func: setup +0.084 / +0.802 ns, hold +0.250 / +0.012 ns (slow / fast);
  * shift: setup +0.359 / +5.171 ns, hold +0.099 / +0.012 ns.

* The capture cycle passes: setup +0.359 / +5.171 ns, hold +0.141 /
  +0.012 ns (slow / fast).
* Electromigration passes:

  * the partition at 0.573 of the limit (VDD Via1);
  * the die at 0.828 (VDD Via1), 0 of 759,924 segments over.

* ``make handoff`` wrote 24 views of both levels, and its check passes.

make/signoff.sh ended ``make signoff: gbb_corr PASS, havre_gbb PASS, extra
rules PASS, own scripts 10 passed 0 failed, 9276 s``. It also printed
``make signoff: feed points unchanged``. The 9,276 s count from r21's start
at 09:46 UTC. r20 had taken 6,169 s before it stopped. The stages that r21 kept
ended 5,255 s into r20, with the die's eco2.

The classes of the closure, before and after
--------------------------------------------

"Before" is top-r13e, the die's whole run on which this closure started.
"After" is r21.

==================================== ================================ ====================================
Class                                Before (top-r13e)                After (r21)
==================================== ================================ ====================================
Flow against signoff                 flow's slow corner about 0.28 ns every mode and corner within 1 ps
                                     kinder than signoff's            of signoff (table above)
Long nets after detailed routing     ECO round 1 from about -3.1 ns   from -2.294 ns (r20); not within
                                     (r12, r13)                       0.1 ns of met, see Open
Electrical                           1 capacitance pin (358.3 fF      19 of 19
                                     against 300)
Clock-pin slew at typical            159.1 ps on one register         6,749 pins, worst 119.9 ps (flow);
                                                                      109.07 ps (signoff)
Bond pads, drc                       809 Pad.fR markers               drc 3 of 3, 0 markers
Margin                               setup +3 ps, hold +47 ps         setup +83.8 ps, hold +11.9 ps
Capture cycle                        only on r4's tree, estimated     routed and extracted: +0.359 /
                                                                      +5.171 ns, hold +0.141 / +0.012 ns
Fixed outline                        sized from the cell area         3,302 x 2,447 um, 51.9%, 0 misses
Mutants, partition                   26 of 30                         27 of 30, control 17 of 20
``make signoff``                     none                             this run
CI                                   39 minutes                       935 s at 5eea21b, beside r21
==================================== ================================ ====================================

Margins
-------

The ECO rounds and both resize stages aim at +0.1 ns of setup and +0.08 ns
of hold. Setup ended at +0.084 ns and hold at +0.012 ns. Both are met, but
hold lies well under the rounds' own margin.

The hold path runs through ``hold29455``. eco3 shortened that cell from
``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd1_1``, which took hold at
fast from +0.077 to +0.009 ns while the worst setup stayed at -0.213 ns.
The rule keeps a shortening that leaves hold at or above zero and the worst
setup no worse. It does not ask that the worst setup improve, or that hold
stay above the rounds' margin. This is a weakness of the script, and it is
listed open.

The result repeats at these thread counts: r20's stages up to eco2 equal
r19's, and r21's eco3 equals r20's.

Open
----

* r21 kept r20's stages up to eco2 from the same build folder. No build of
  5eea21b has run from an empty folder from start to end.
* The delay-cell rule in flow/eco_resize.tcl can spend hold margin for no
  gain in worst setup (``hold29455`` above).
* Detailed routing still starts 2.3 ns from met (-2.294 ns after routing,
  -2.651 ns at global route). The ECO rounds close it, against the aim of
  starting within about 0.1 ns.
* ``test=core_reset_writes`` is in the bench but not in design.json's run
  list, so signoff has never run it. A run by hand of r19's bench build
  (``+test=core_reset_writes``) printed ``6454 checks, 0 failed`` and
  ``BENCH PASS``.
