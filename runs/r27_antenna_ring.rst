Run r27: antenna diodes at the macros' pins, and the core ring's spacing
=========================================================================

Two faults of release 1.2's layout did not show in signoff. The kit's
antenna deck, read strictly (a diode or a driver counts only from the metal
layer that joins it to the gate), put six nets of the die over the ratio
limit of 200:

=============================================== ========= ==========
Pin                                             Ratio     Layer
=============================================== ========= ==========
``u_core.u_corr/blk_time[2]``                   565       Metal4
``u_core.u_corr/ctx_rdata[42]``                 262       Metal3
``u_core.u_shape.u_macro/A_ADDR[7]``            250       Metal4
``u_core.u_shape.u_macro/A_ADDR[0]``            240       Metal4
``u_core.u_sb_l5.u_macro/B_ADDR[1]``            240       Metal4
``u_core.u_shape.u_macro/A_ADDR[1]``            236       Metal4
=============================================== ========= ==========

``check_antennas`` cannot see these. The partition's abstract has no
antenna values, and an SRAM's LEF leaves part of its own wire out of the
ratio. The flow put a diode beside each partition input before global
routing, but repair later split two of those nets with a buffer, which
left the diode on the other side. The kit's recommended rule TM2.bR (5 um
beside a TopMetal2 line over 5 um wide along a run over 50 um) gave two
markers, at (1650.96, 344.88) and (1650.96, 2104.56). These are the
middles of the south and north sides of the core ring, whose 10 um VDD and
VSS rails stood 4 um apart on TopMetal2.

The fixes:

* flow/edge_diodes.tcl places an ``sg13g2_antennanp`` beside each input of
  the partition and of each SRAM (tie-driven SRAM inputs aside) and beside
  each top-level gate that a partition output drives, wherever no diode on
  the net stands within 60 um. Global routing calls it before routing and
  again after repair, and every ECO round calls it after its edits. The
  final stage lists pins left without one (commit dee898c).
* The core ring's rails stand 5 um apart (commit 4a20572).
* ``make antenna-strict`` and ``make drc-recommended`` run these two
  readings on the final GDS, and make/signoff.sh counts them among the own
  scripts (a46b553, 44a236b, 9746032). The kit's TM2.bR is a shielded
  separation, in which two lines that are both over 5 um wide shield
  themselves, so the second check runs a copy of the kit's DRC folder
  with that separation transparent. ``make layout-checks-selftest`` shows
  both checks failing on small bad layouts (two 10 um TopMetal2 lines 4 um
  apart: 2 TM2.bR markers; an inverter with a 50 x 50 um Metal1 plate on
  its input: ratio 10,350; the same with a diode joined only through
  Metal2) and passing on good ones.

The run
-------

r27 is one ``make signoff`` of commit aca82ed, at the pinned thread counts
(6 for the partition, 8 for the die). It ran in a build folder that this
session had filled from the same commits. Every stage that it did not redo
was up to date against aca82ed's content by its stamp. The first
``make signoff``, of cf021a0, stopped in the die's second ECO round:

::

   [INFO RSZ-0032] Inserted 26 hold buffers.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_171656_/Y'
   and net '_084945_' at grid (1429200, 1134000): found route to 1 pins, expected 6

Hold repair leaves the resizer with routes that it builds from the routed
wires, and the ``repair_design`` after it read them. In trials of that
round on r27's first-round database, ``grt::have_routes`` went from 0 to 1
across ``repair_timing -hold``, and with ``estimate_parasitics -placement``
ahead of ``repair_design`` the round finished (122 nets routed again).
Commit aca82ed makes that change for the die, and the second
``make signoff`` redid the partition's ECO round onward and the die's ECO
rounds onward.

* corr-r27 ended ``SIGNOFF PASS gbb_corr: 28 passed``, with r26's figures
  (setup +0.21853 ns, hold +0.068712 ns, 11.885 mW). ``lock`` ran and
  passed here, where r26's clone had no lock folder beside it.
* top-r27 ended ``SIGNOFF PASS havre_gbb: 30 passed; not applicable:
  frozen, rebuilt, faults, record``.
* top-r27-extra, the kit's extra rules on the same GDS (``--only drc``,
  ``-j 4``), passed drc in 5,183 s: 863 rules with density, 0 markers.
* make/signoff.sh ended ``make signoff: gbb_corr PASS, havre_gbb PASS, extra
  rules PASS, own scripts 12 passed 0 failed, 8376 s``.
* ``make antenna-strict`` on the final GDS: ``antenna_strict: PASS, 31
  rules, no markers``, in 53 minutes. The same reading of the die's
  detailed-routing database, streamed without seal and fill, had passed
  with no markers as well.
* ``make drc-recommended`` on the final GDS: ``drc_recommended: PASS, 13
  rules, no markers, TM2.bR run``.
* The feed points that the run regenerated equal the committed ones.

.. image:: havre_gbb_routed_r27.png
   :width: 420
   :alt: r27's sealed and filled die, drawn by flow/gds_picture.py from its final GDS

The die, stage by stage
-----------------------

Slack is at the slow corner in the flow's own sessions.

=============================== ======================= =======================
Stage (die)                     r26 (9170754)           r27 (aca82ed)
=============================== ======================= =======================
Placement                       -0.038 ns               -0.038 ns
Clock trees, setup / hold       +0.442 / +0.074 /       +0.442 / +0.074 /
slow / fast                     +0.042 ns               +0.042 ns
Diodes at the macros' pins      at partition pins and   1,100 for 1,233 pins
                                partition loads only    (grt), none more later
Global route after repair       -0.271 ns (TNS          -0.274 ns (TNS
                                -1.549 ns)              -1.551 ns)
Detailed route                  0 antenna violations    13 antenna violations,
                                                        31 diodes, then 0
ECO round 1 (from)              -0.047 ns; 1,031 nets,  -0.016 ns; 883 nets,
                                187 hold buffers        149 hold buffers
ECO round 2 (from)              +0.070 ns; 174 nets,    +0.249 ns; 122 nets,
                                48 hold buffers         26 hold buffers
eco3, eco4                      nothing to resize       nothing to resize
Final stage                     +0.109 / +0.092 /       +0.248 / +0.165 /
                                +0.074 ns               +0.081 ns
=============================== ======================= =======================

The final stage reports ``1233 macro pins and partition loads, 0 without a
diode within 60.0 um``. The final database holds 1,273 diodes, 1,100 of
them from flow/edge_diodes.tcl, and 71,780 instances besides fillers (a
count made on the final database for this record).

Whole run of the die
--------------------

=============== ======= ===================================================
Check           Result  Figure or line (r26 in brackets)
=============== ======= ===================================================
slack           pass    setup at func slow +0.24774 ns,
                        ``u_core.u_corr/ctx_req`` to
                        ``u_core.ctx_mem_wdata[9]_reg/D`` (+0.25639 ns);
                        setup at shift slow +0.49456 ns, ``rst_n`` to
                        ``u_core.smst_wdata[48]_reg/D`` (+0.10872 ns);
                        hold at func fast +0.080564 ns,
                        ``u_core.smst_addr[0]_reg/Q`` to the SMST SRAM's
                        ``A_ADDR[0]`` (+0.074127 ns); output setup
                        +0.39159 ns at ``out_data[2]`` (+0.39021 ns)
antenna         pass    0 nets; signoff notes that the partition's inputs
                        carry no ANTENNAGATEAREA and are not checked
drc             pass    0 markers, 591 rules
lvs             pass    28 of 28, 210,726 instances and 71,135 nets
                        compared
clocks          pass    port skew at worst 0.572 ns against 1.2
                        (``clk_scan`` at shift slow; 0.564), clock slew at
                        worst 125.83 ps (129.1)
ir              pass    VDD 0.385%, VSS 0.324% (0.386%, 0.325%)
power           pass    72.23 mW at the typical corner on the workload
                        (72.28 mW)
mutants         pass    28 of 30, control 19 of 20 (the same survivors)
coverage        pass    99.3% of lines, 98.9% of branches (the same)
=============== ======= ===================================================

Own scripts of r27
------------------

* Flow checks and both floorplan checks pass (synthesized utilization
  52.8% of the L, 56.2% after placement).
* Scan shift through all chains (9,539 flops on the die) and the
  four-state run pass.
* Flat timing passes: func slow +0.168 / +0.166 ns, func fast
  +0.778 / +0.066 ns, shift slow +0.495 / +0.165 ns, shift fast
  +4.949 / +0.066 ns (setup / hold).
* The capture cycle passes: setup +0.495 / +4.949 ns, hold +0.166 /
  +0.081 ns (slow / fast).
* Electromigration passes: partition 0.573 of the limit (VDD Via1), die
  0.829 (VSS Via1), 0 of 803,880 segments over.
* ``make handoff`` wrote 24 views and its check passed.
* The strict antenna reading and the recommended top-metal rules pass, as
  above.

Not run or open
---------------

* The strict antenna reading and TM2.bR were not run on release 1.2's own
  GDS here, so the six ratios and two markers above are as the fault
  report gave them. The checks were seen to fail only on the small bad
  layouts of the self-test.
* ``make drc-recommended`` runs the recommended rules of the TopMetal1,
  TopVia1, TopMetal2 and TopVia2 tables only, not of the kit's other
  tables.
* The strict antenna reading passed with no marker at all, so no figure
  below 200 is known for the six pins.
* The die's global route still reads -0.274 ns in the fit accumulator's
  lane products.
