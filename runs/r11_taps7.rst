Run r11: TAPS 7 and the flop cuts, both levels
==============================================

Run r11 rebuilt both levels from synthesis on the RTL of commit 6897ab7,
which sets TAPS to 7 and drops the registers that duplicated others or were
wider than their arithmetic needs, and on the flow of commit 9df2190. The
flow adds one step to the clock trees: a register that the tree builder left
on a trunk net more than 150 um from its driver moves to the nearest leaf of
the same tree. Run top-r10 had read 217 ps of clock slew on
``u_core.u_ring.framing_count[7]_reg``, 880 um from its buffer. In r11 the
step moved 22 registers on the die and none in the partition. The partition
ran with 6 threads and the die with 8. The die's final stage ran on commit
6e56c91, whose strap script accepts a strap whose ring overlap the grid's
own via array already fills (the smaller die put ``u_pad_vss_s0`` there).
The GDS has the density fill of commit a2f9a2b.

Sizes
-----

=============================== =================== ===================
Figure                          r10 (TAPS 9)        r11 (TAPS 7)
=============================== =================== ===================
Scan flops                      11,196              9,368 (2,676 + 6,692)
Scan chains                     8 x 1,399 to 1,400  8 x 1,171
Logic cells at synthesis, top   see plan            50,293
Partition outline               735 x 885 um        716.16 x 858.06 um
Die                             3,400 x 2,511 um    3,305 x 2,447 um
=============================== =================== ===================

TAPS was set to 7 by the sizing rule: the cell count of both levels is to
come nearest 31,500, and it is far above that at every TAPS. Synthesis
alone (flow/synth.tcl on commit 0794b12, with TAPS changed in
``gbb_pkg.sv`` for 9 and 11) counted:

==== ============================= =============================
TAPS Logic cells, partition + top  Flops, partition + top
==== ============================= =============================
7    19,128 + 50,293 = 69,421      2,676 + 6,692 = 9,368
9    20,002 + 51,812 = 71,814      2,968 + 7,245 = 10,213
11   23,462 + 52,388 = 75,850      3,260 + 7,310 = 10,570
==== ============================= =============================

Run r11's synthesis of commit 6897ab7 gave the TAPS 7 row again. The
partition's final layout has 24,771 cells and the top's placement 64,613
standard cells (ties, buffers, scan flops and repair included), so the
partition holds about 28% of the die's cells.

The die shrinks because the floorplan sizes the L to 52% flat utilization
from the synthesized areas (825,811 um2 of top cells, 341,401 um2 of
partition cells and 864,118 um2 of SRAMs). The scan shift simulation on
r11's final netlists (``make scan-shift``) shifted alternating and random
patterns through all 8 chains of 1,171 flops and the partition's 3 chains
of 892, and passed.

Partition
---------

The partition met timing at every stage and its whole signoff run,
corr-r11r, ended ``SIGNOFF PASS`` with every applicable check passed. It was
recorded with ``--record``. The bench of that run is the one before commit
2776b95.

================================ ==================
Figure                           r11
================================ ==================
Placed setup / hold (slow, fast) +0.551 / +0.129 ns
After the tree                   +0.327 ns
Global route                     -0.008 ns, overflow 0
Final (flow)                     +0.637 / +0.055 ns
Signoff setup / hold             +0.694 / +0.074 ns
Cell area                        393,302 um2 (67%)
Power (workload)                 11.93 mW
================================ ==================

Die
---

================================ =====================
Figure (slow corner)             r11
================================ =====================
Placed ``clk_core`` WNS          -0.10 ns
Global route                     -1.456 ns, overflow 0
Before ECO 1 (extracted)         -1.774 ns
Before ECO 2 (extracted)         -1.317 ns
After ECO 2 (extracted)          -0.864 ns, 55 endpoints
Hold after ECO 2 (slow / fast)   -0.016 / +0.036 ns
Routed wire                      3,925,965 um
================================ =====================

The worst path after the second round starts at a fit context register and
ends at the amplitude product of the fit's accumulator:

::

   2  0.208  1.314  1.201  5.214 ^ u_core.u_fit.ctx_a2[1][4]_reg/Q (sg13g2_sdfrbpq_1)
   8  0.215  0.689  0.881  6.095 ^ fanout34416/X (sg13g2_buf_2)
   ...
   1  0.005  0.060  0.068 12.516 ^ _135602_/Y (sg13g2_nand2_1)
                               -0.864   slack (VIOLATED)

The path selects one of four 16-bit amplitudes and multiplies it by a
17-bit value in one cycle. That logic is the same as in r10, where the path
was not among the worst. In r11 the context register's output carries
208 fF to a fanout buffer, so the two cells take 2.1 ns, and the launching
clock arrives 0.535 ns after the capturing one (the fit's gated tree
against the accumulator's leaf), less 0.42 ns of common path. At placement
the path read -0.10 ns with ideal clocks. Two ECO rounds took the die from
-1.77 ns to -0.86 ns, but they cannot shorten the logic or move the
register. Commit 6484d6f selects the amplitude a cycle earlier, in the
interpolation stage, so the multiply has the cycle to itself. The bench
passes on it, and a trial placement of that RTL (4 threads, the same
partition) reads -0.06 ns on ``clk_core``, whose worst path is then
``u_core.u_fit.u_acc.product_0[35]_reg``. The die has not been routed with
it yet.

A third ECO round, on a fresh extraction of the second round's wires, was
added for the last slew and capacitance misses. Its first resize crashed
OpenROAD (``Signal 11`` in ``grt::GlobalRouter::addDirtyNet`` from
``odb::dbInst::swapMaster``), so it was taken out again and the final stage
reads the second round, as in r10.

Flat timing (``make flat-timing``, both netlists and both SPEFs):

================ ============ ===========
Mode and corner  Setup        Hold
================ ============ ===========
func slow        -0.864 ns    +0.113 ns
func fast        +1.039 ns    +0.023 ns
shift slow       +0.732 ns    -0.017 ns
shift fast       +4.972 ns    +0.023 ns
================ ============ ===========

The shift hold miss is at the head of chain 3, from ``if_data[3]`` through
its pad and two gates to ``u_core.u_sum.stage3[46]_reg/SCD``, with the
port's 2 ns minimum input delay. Signoff's slack check reads hold met in
shift at every corner, and the second ECO round's own figure at the slow
corner was -0.016 ns. Why signoff reads it met was not looked into. A hold
buffer at each chain head would give the margin, and it is not in yet.

Whole signoff run top-r11
-------------------------

top-r11 ran every check on r11's final database and GDS, from a checkout of
commit 48d4290 (the RTL of r11, the bench of 2776b95) with the feed points
regenerated from r11. Its figures:

=============== ======= ===================================================
Check           Result  Figure or line
=============== ======= ===================================================
slack           open    func slow setup -0.908 ns, 79 of 14,106 endpoints,
                        18.7 ns in all; hold met everywhere
electrical      open    4 slew pins (worst u_core.u_smst.u_macro/A_DIN[10]
                        0.642 ns against 0.595), 1 capacitance pin
                        (u_core.fitst_rdata[40]_reg/Q 351 fF against 300)
clocks          pass    the clock slew of top-r10 is gone; the pending row
                        for it made the check fail ("remove the row")
crossings       fail    46 unlisted crossings: two entries still named the
                        time-set registers as before 9a8217f. Corrected in
                        b0ada63; the crossings-only run top-r11-cross then
                        passes 14 of 14
rtl             open    712 of 6,674 registers and 6 OFIFO B_ADDR inputs
                        differ; 42 RTL and 10 netlist registers unpaired
mutants         pass    top 28 of 30 (83.3% by its own bench alone),
                        control 19 of 20
coverage        pass    lines 99.5%, branches 98.4% by its own bench
ir, grid        pass    fed at the 8 VDD and 8 VSS pads
power, gatesim  pass
=============== ======= ===================================================

Placement, size, antenna, parasitics, structure, bench, corners, equiv,
constrained, exceptions, sdc, macros and routing pass too. ``make em-top``
on its IR currents passes: worst 0.793 of the technology LEF's limit (VSS
Via1), 0 of 778,041 segments over it and none unresolved.

The register differences start at registers that the RTL keeps twice. In
``gbb_fit_acc`` the phase shift register and its two pipeline copies load
the same values a cycle apart, and synthesis keeps ``operand_phase`` and
one bit of ``product_phase``. In ``gbb_out`` the first read-wait stage has
the same input as ``u_core.ofifo_ren``, and ``in_record`` is folded away.
The check pairs neither side's copy, and every register that reads them
(the accumulator sums, the output unit's hold and word, the record path
into OFIFO) is then unmatched or differs. The equivalence to the
synthesized netlist passes. The fix is RTL that keeps each value once.

DRC
---

The die's DRC got further than in any earlier run. With the new fill, the
density deck reports nothing (top-r10: M2.j and 17 window misses on Metal2
and Metal3). The front-end and well decks and four of the extra decks
report nothing either. Two decks report markers:

================= ======= =================================================
Rule              Markers Where
================= ======= =================================================
M2.d, M3.d        108, 10 all inside the partition's outline, 0.2 x 0.29
                          to 0.2 x 0.675 um pieces at via stacks
Pad.fR_M2 to _TM2 809     at the bond pads on every side (recommended exit
                          length of 7 um)
TM1.b             1       (3158.0, 1191.6), in the east pad ring
================= ======= =================================================

The partition's own run corr-r11r reports no M2.d at the same spots. There
the via cells' pads merge with the wires into pieces above 0.144 um2. In the
die's stream, flow/gds.py reads the partition's GDS into a layout that
already holds the top's ``VIA_*`` cells, so cells of the same name add
up and every shape of them appears twice. In signoff's flattened copy the
Via1 and Via2 cuts and pads at a marked spot are missing, so the wire pieces
stand alone. The next stream should keep the partition's cells apart from
the top's (a rename on a name conflict). The bond pad and TopMetal1 markers
have not been looked into. One extra deck and LVS had not finished when
this record was written.

Trial r12
---------

The die was started again from synthesis on commit 6484d6f (8 threads, the
partition of r11) while top-r11 ran. It placed at -0.06 ns on ``clk_core``,
but global routing read -1.902 ns, with the worst path now in the fit's
solve update (``u_core.u_fit.delta_row[1]_reg`` to
``u_core.u_fit.ctx_a2[1][9]_reg``), and the first ECO round started from
-3.080 ns extracted (r11: -1.774 ns). The fit's context registers are read
by the accumulator and written by the solve, and where they land decides
which of the two paths misses. The run was ended by the stop after its
first ECO round. A branch, rtl-merge (5005c0f, not merged), removes the
duplicate registers that the rtl check trips on; its bench passes and its
flop count is 6,709, and the rtl check has not been run on it.

DRC and LVS on a new stream of r11 (top-r11-dl)
-----------------------------------------------

r11's final stage and GDS were made again with the stream and strap fixes
of commit 2777460 (checkout of 48d4290 with the flow and signoff files of
fbb2434), and ``signoff run --only drc,lvs`` ran on them as top-r11-dl. It
was stopped after 90 minutes, when r13's GDS was ready, with three of the
extra decks unfinished. Its figures:

* LVS: 28 of 29 items passed. The one error is that no passing run was
  known for the re-streamed partition GDS. Its time stamps had changed its
  hash, which commit fbb2434 ends. The die's own comparison was clean.
* DRC: the density, front-end, well and three extra decks report 0. The
  back-end deck reports only the 809 Pad.fR markers. The TM1.b marker is
  gone with the widened strap.
* The doubled shapes are gone from the stream (signoff's flattened copy
  shrank from 547 to 425 MB). The M2.d and M3.d markers are not gone,
  though: see runs/r13_die_closure.rst.
