Run r28: the indirect write in the latch that sets core_reset
=============================================================

An indirect write carried by the ring transfer that sets ``core_reset`` was
lost, and a second write latched during that reset was taken where the
interface document says that it is refused. The write request waited only
for the synchronized core unit reset, which falls two core cycles after the
configuration word takes ``core_reset``, while ``cmd_pending`` is set one
cycle after the latch. For one cycle a port could grant a write that its own
reset then cleared. Commit 5b331c8 gates the request with the reset request
at the synchronizer's input as well (``core_unit_run`` of gbb_rst.sv), and
commit 7472667 adds the case to the bench's ``test=reset_core``: one latch
sets ``core_reset`` and writes CTX word 0 of inactive channel 2, the next
writes its FITST word 0, and after the release the channel's first record
is read.

========================================== =============== ===============
Check in ``test=reset_core``               RTL of d71bfc3  RTL of 5b331c8
========================================== =============== ===============
``refused_count`` during the reset         0 (expected 1)  1
carrier phase of channel 2's first record  0x00000800      0x01234567
reflection offset (byte 23)                0xF0            0
``refused_count`` after the record         0 (expected 1)  1
========================================== =============== ===============

The bench's twelve runs took 22.35 s of Verilator time before the test and
22.34 s after it (``test=reset_core`` 0.78 s and 1.02 s), at ``-j 4``. With
``--only lock,design,bench,mutants,coverage`` at ``-j 4`` the top caught 28
of 30 mutants (control 19 of 20) with coverage of 99.3% of lines and 98.9%
of branches, as in top-r26.

The layout
----------

The partition's RTL did not change. The die was laid out three times in
one build folder at the pinned thread counts (6 and 8). The first two
attempts started from an empty folder and stopped in the die's first ECO
round:

::

   eco: antenna violations after routing: 1
   Error: eco.tcl, 236 eco: 1 antenna violations left after 3 repairs, see build/havre_gbb/eco_antennas.rpt

Each of the three repairs added a diode to ``net30389``, and the Metal2
ratio at ``u_core.u_obs.u_icg.u_cell_clone_621/SCE`` stayed at 214.74
against 200. A copy of that round that wrote its database after each repair
showed why. The clock gates' copies fill every row around the gate, so the
diodes were legalized 26 and then 38 um above it, and the router joined them
through Metal3 while the gate kept a 180 um Metal2 trunk. ``repair_antennas``
takes the wires off every net that it gives a diode, so the second attempt's
change (commit 28fee0b, which took them off again) did nothing. On the
copy's database after its second repair, one more repair with the repaired
nets routed from Metal3 up left no antenna violation and no routing
violation. Commit bc5a1f9 does that from the second repair on.

r28 is the third ``make signoff``, of commit bc5a1f9. It redid both levels
from detailed routing on and reused synthesis to global routing, whose stamps
matched bc5a1f9's content.

Results
-------

.. image:: havre_gbb_routed_r28.png
   :width: 420
   :alt: r28's sealed and filled die, drawn by flow/gds_picture.py from its final GDS

* corr-r28 ended ``SIGNOFF PASS gbb_corr: 28 passed; not applicable:
  frozen, macros, rebuilt, levels, faults, record``, with r26's figures
  (setup +0.21853 ns, hold +0.068712 ns, 11.885 mW).
* top-r28 ended ``SIGNOFF FAIL havre_gbb (not signed off): 29 passed;
  failed: slack; not applicable: frozen, rebuilt, faults, record``:

  ::

     fail setup/func/slow_1p08V_125C: -0.076879 ns (at least 0),
     u_core.sum0_rdata[25]_reg/Q to u_core.u_fit.load_max[2]_reg/D;
     19 of 15164 endpoints miss, by 0.65 ns in all

  Hold is +0.048486 ns at func fast, shift setup +0.440739 ns at slow, IR
  0.436% (VDD) and 0.379% (VSS), port skew 0.338 ns, clock slew 115.3 ps,
  71.70 mW. The bench, with the new check, passes on the RTL and in every
  gate-level run. Mutants 28 of 30 (control 19 of 20), coverage 99.3% and
  98.9%.
* top-r28-extra, the kit's extra rules on the same GDS (``--only drc``,
  ``-j 4``), passed drc in 3,200 s: 863 rules with density, 0 markers.
* Eleven of the twelve own scripts passed; flat timing failed.
  ``make antenna-strict`` passed with ``12 Ant.b markers up to 220 (worst
  201.24 at (1145.485, 1843.840), cell havre_gbb)``: two points 2 um apart,
  at the same cumulative ratio on every layer from Metal2 to TopMetal2,
  beside ``hold29680`` and ``_125527_``. r27's reading had no marker.
  ``make drc-recommended`` passed (13 rules, no markers, TM2.bR run). Flat
  timing fails at func slow with the same -0.077 ns. Electromigration reads
  0.834 of the limit on the die (VSS Via1) and 0.573 in the partition.
* make/signoff.sh ended ``make signoff: gbb_corr PASS, havre_gbb FAIL,
  extra rules PASS, own scripts 11 passed 1 failed, 6069 s``.

The die, stage by stage
-----------------------

Slack is at the slow corner in the flow's own sessions.

=============================== ======================= =======================
Stage (die)                     r27 (aca82ed)           r28 (bc5a1f9)
=============================== ======================= =======================
Placement                       -0.038 ns               -0.109 ns (TNS -2.222)
Clock trees, setup / hold       +0.442 / +0.074 /       -0.034 / +0.061 /
slow / fast                     +0.042 ns               +0.045 ns
Global route after repair       -0.274 ns (TNS          -0.603 ns (TNS
                                -1.551 ns)              -20.282 ns)
Diodes at the macros' pins      1,100 for 1,233 pins    1,094 for 1,164 pins
Detailed route                  13 antenna violations,  5 antenna violations,
                                then 0                  then 0
ECO round 1 (from)              -0.016 ns; 883 nets,    -0.405 ns; 1,738 nets,
                                149 hold buffers        182 hold buffers;
                                                        antenna 7, 2, 1, 0
ECO round 2 (from)              +0.249 ns; 122 nets,    -0.112 ns; 227 nets,
                                26 hold buffers         11 hold buffers
eco3, eco4                      nothing to resize       nothing to resize
                                                        (eco3's pass undone at
                                                        -0.476 ns)
Final stage                     +0.248 / +0.165 /       -0.077 / +0.094 /
                                +0.081 ns               +0.048 ns
=============================== ======================= =======================

The one gate of the mend moved synthesis and placement enough that the fit's
``load_max`` comparison, which reads ``sum0_rdata``, ends 0.077 ns short:

::

   Startpoint: u_core.sum0_rdata[25]_reg
   Endpoint: u_core.u_fit.load_max[2]_reg
   ...
             -0.08   slack (VIOLATED)

Seventeen ``load_max`` flops and ``u_core.u_fit.u_solve.entry[5][5]_reg``
and ``entry[8][5]_reg`` miss setup at func slow. The ``load_max`` flops
have room for useful skew: on the final database hold into their D pins is
at least +0.284 ns (fast) and setup from them at least +4.289 ns (slow).
Their clocks come from one leaf buffer and six copies of the fit's clock
gate.

A third ``flow/eco.tcl`` round on eco4's database crashed in the resizer,
as third rounds did in r16 and r17. Three trials in a scratch folder read:

=========================================== ====================================================
``repair_timing -setup`` moves              Crash (signal 11)
=========================================== ====================================================
the round as committed                      ``grt::GlobalRouter::addDirtyNet`` under a pin swap
unbuffer, sizeup, buffer, clone             ``grt::GlobalRouter::getPinGridPositions`` under a buffer move
unbuffer, sizeup                            ``grt::GlobalRouter::getPinGridPositions`` under the unbuffer estimate
sizeup                                      ``grt::GlobalRouter::addDirtyNet`` under a cell swap
=========================================== ====================================================

Not done
--------

* No ECO for the 0.077 ns was written. A timing probe on r28's final
  database (func, one corner a session, extracted parasitics, nothing
  placed or routed, the new nets without wire) put a delay cell ahead of
  the clock pins of the failing flops on each of their nine clock nets
  (seven for the ``load_max`` flops, one leaf buffer and six copies of the
  fit's clock gate among them). With ``sg13g2_dlygate4sd1_1`` setup at slow
  went from -0.077 ns (TNS -0.650) to -0.013 ns (TNS -0.013, on
  ``u_core.u_fit.u_solve.entry[2][5]_reg``), and hold at fast from +0.048
  to +0.022 ns (``u_core.u_fit.load_max[20]_reg/SCD``, its scan input). With ``sg13g2_buf_2`` setup read -0.040 ns and hold stayed
  +0.048 ns. These are estimates for planning an ECO, not results.
* r28 reused stages from an earlier attempt in the same folder, so it is no
  release run, and no release was named.
* runs/signoff.csv keeps r27's figures. r28's ``--record`` wrote its own
  into the checkout, and they were not committed, since the die is not
  signed off.
* The check in ``test=reset_core`` writes CTX in the latch that sets
  ``core_reset``. SHAPE, FITST and SMST writes in that latch pass through
  the same gated request, but the bench does not try them.
* The IF time set sent in the latch that clears ``capture_run`` was judged
  from the RTL alone: the IF unit reset reaches ``pad_valid`` one
  ``if_clk`` edge before the set could load.
