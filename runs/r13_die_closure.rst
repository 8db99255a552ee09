Run r13: the die on the corrected RTL, and its third ECO round (r13e)
=====================================================================

Run r13 rebuilt the die from synthesis on commit 905d385 (8 threads), with
the partition of run r11 unchanged. Its final and GDS stages ran on commit
fbb2434. Three RTL changes since r11 go into it, each called for by a run's
report:

* 6484d6f: the fit accumulator selects the amplitude a cycle ahead of its
  multiply. Called for by top-r11's slack item (ctx_a2[1][4] to
  amp_product[31], -0.908 ns).
* 5486892 (merge of rtl-merge): no register duplicates another, holds a
  constant or keeps dead bits. Called for by top-r11's rtl item (712 of
  6,674 registers differ where synthesis merged duplicates).
* 905d385: the fit's parameter update is registered and written back a
  cycle later. Called for by top-r11's second class of setup misses
  (ctx_a1[1][2] to ctx_d2[1][1], -0.31 ns) and by r12's global route
  (-1.90 ns, delta_row to ctx_a2 through the write decode).

The bench passes its 17 items on each. The fit window goes from 2,128 to
2,199 cycles and the record window from 2,238 to 2,310 (limits 4,800 and
6,000).

Three flow changes go into it too:

* 2777460: the die's stream reads the partition's layout once. Until r11,
  flow/gds.py read the partition's GDS into a layout that already held the
  kit's cells and the top's via cells. Cells of the same name added up, so
  every shape in them stood twice. The stream now checks that each shared
  cell is equal in both, and reads the partition with the new cells
  skipped.
* 2777460: under ``klayout -zz``, ``sys.exit`` with a message returned exit
  code 0 and printed nothing. Every stop in gds.py now raises an error
  (exit code 1). This showed up when a first try of the comparison above
  stopped without a word.
* 2777460: a pad strap widens to meet a shape of its own net that is nearer
  than 3 um. Run r11's strap at ``u_pad_vss_s3`` stood 0.05 um from a grid
  stripe, which gave top-r11's TM1.b marker.
* fbb2434: both GDS writers leave the time stamps out, so the same database
  streams to the same file. Re-streaming the partition had changed its
  GDS's hash. The top then no longer found the partition's passing run
  for it.

Partition
---------

The partition's layout is r11's. It was streamed again with the new
gds.py, and its whole run on that GDS and the r13 RTL, corr-r13, passed
every check but ``record``. The bench figures had moved with 905d385. They
were renewed by ``signoff run --only bench --record`` (21c530e). The whole
run corr-r13b then ended ``SIGNOFF PASS`` (28 passed), with setup
+0.694 ns, hold +0.074 ns and 11.93 mW, as in corr-r11r.

Die, r13
--------

============================== ==========================================
Figure                         r13
============================== ==========================================
Top logic cells at synthesis   49,635 (r11: 50,293)
Scan flops, chains             9,405 (2,676 + 6,729), 8 x 1,175 to 1,176
Die, core                      3,302 x 2,447 um, core 2,581.92 x 1,723.68 um,
                               notch from (2,038.08, 1,481.76), 51.9% flat
Placed ``clk_core`` WNS        -0.11 ns (operand_right_2 to product_2)
Global route                   -0.804 ns, overflow 0 (r11: -1.456 ns)
Before ECO 1 (extracted)       -3.143 ns (slew on long nets, see below)
Before ECO 2 (extracted)       -0.036 ns, 1 endpoint
Final (flow, nominal RC)       ``clk_core`` +0.21 ns, hold +0.055 / +0.052 ns
Flat timing func slow / fast   +0.207 / +0.913 ns setup, +0.055 / +0.045 ns hold
Flat timing shift slow / fast  +0.621 / +4.985 ns setup, +0.055 / +0.045 ns hold
Routed wire after route        3,841,083 um
============================== ==========================================

The scan shift simulation (``make scan-shift``) passed on r13's final
netlists: 8 chains of the die, 9,405 flops, and the partition's 3 chains,
2,676 flops. Flat timing (``make flat-timing``) meets setup and hold in
both modes at both corners. The shift hold miss of r11 at chain 3's head
(-0.017 ns) is gone.

At global routing the worst path was the fit accumulator's lane 1 multiply,
``u_acc.operand_left_1[11]`` to ``product_1[29]`` (-0.80 ns). The merge
gives lanes 1 and 2 one shared left operand, and a 16 x 19 multiply is left
in one cycle. The first ECO round started from -3.143 ns. Detailed routing
left long nets driven by small cells with slews up to 4 ns (for example
``_141621_/Y``, 3.99 ns against 2.51), as in r12's -3.080 ns. The load
buffers and repair of the first round took it to -0.036 ns.

Whole signoff run top-r13
-------------------------

top-r13 ran every check on r13's final database and GDS, from a checkout
of commit 04bc4c5. It used the feed points regenerated from r13 and left
out the kit's extra rules (see below). It took 88 minutes at ``-j 10``
and ended ``SIGNOFF FAIL`` with 26 checks passed:

=============== ======= ===================================================
Check           Result  Figure or line
=============== ======= ===================================================
slack           fail    func slow setup -0.078 ns, 7 of 14,180 endpoints,
                        0.359 ns in all, worst u_core.u_fit.solve_ctx_reg
                        to u_core.u_fit.update_value[12]_reg; hold met
                        (+0.049 ns)
electrical      fail    2 slew pins (_169652_/B1 2.709 ns against 2.507)
                        and 7 capacitance pins at the slow corner (worst
                        u_core.u_capture.pps_remaining[17]_reg/Q 357.1 fF
                        against 300), 1 at the typical corner
clocks          fail    173.35 ps of slew at typical on
                        stitch_lockup_7_0/GATE_N (at most 150)
drc             fail    only the Pad.fR markers at the bond pads: 490 M2,
                        56 each on M3, M4, M5 and TopMetal1, 95 on
                        TopMetal2 (recommended exit length of 7 um)
lvs             pass    28 of 28 items
rtl, equiv      pass    the register correspondence with the RTL holds
                        (top-r11: 712 registers differed)
levels          pass    the partition's run on the same GDS and RTL
mutants         pass    28 of 30 (83.3% by the design's own bench)
coverage        pass    lines 99.5%, branches 98.4%
ir, power       pass    60.45 mW in all, the partition counted at 11.93 mW
=============== ======= ===================================================

Size, placement, parasitics, crossings (14 of 14), antenna, structure,
corners, grid, bench, exceptions, constrained, sdc, routing, macros,
gatesim and goals pass too. Its figures: 3,838,300 um of wire, 32,552
timed endpoints, 1,079,500 um2 of cells with the partition. With
``--record`` it wrote its figures to that checkout's runs/signoff.csv,
though the run failed. That file was not taken over.

``make em-top EM_TOP_RUN=build/signoff/top-r13`` passes: worst 0.6996 of
the technology LEF's limit (VDD Via1), 0 of 777,461 segments over it and
none unresolved.

Each electrical and slack miss was on a net that the second ECO round
judged at nominal extraction. The flow's final stage read +0.207 ns
(``make flat-timing`` the same) where signoff read -0.078 ns. signoff's
slow corner takes 1.12 times the extracted capacitance ("IHP_rcx_patterns.rules
is nominal only"), and the flow took it at 1.0.

Extra rules (top-r13-extra)
---------------------------

The kit's extra rules ran in a run of their own: ``signoff run --only drc``
on a copy of the configuration with ``extra_rules = true``, at ``-j 4``.
The whole runs leave them out, as at a release. In top-r11 one extra deck
ran for over 105 minutes without ending. top-r13-extra took 150 minutes
and failed 7 of its 10 items:

* the 809 Pad.fR markers of the main deck, as in top-r13;
* Pad.kR: 8,064 markers, "TopVia2 under Pad not allowed (... we recommend
  not to use them below Passiv.)". The platform's bond pad has 144 TopVia2
  cuts under its opening, and the die has 56 pads.

Extra decks 1 to 4 report 0. Extra deck 5 reports 108 M2.d and 10 M3.d
markers, at the same spots as top-r11. They lie inside the partition,
which signoff reports as a black box "passed in" its own run, and they are
not among the failed items. The spots were looked at closely:

* The die's GDS has every shape of the partition at a marked spot once.
  At (846.94, 1634.49), for example, these are the Metal2 wire pieces, the
  pads of ``VIA_Via1_YY``, ``VIA_Via1_XY`` and two ``VIA_Via2_YX``, and
  their Via1 and Via2 cuts. Their union is above the 0.144 um2 minimum.
* signoff's flattened copy (``drc/checked.gds``) has the wire pieces and
  three of the pads, but not the second ``VIA_Via2_YX`` pad nor any Via1
  or Via2 cut there.
* The partition's own whole run, corr-r13b, runs the same extra decks on
  the same GDS and reports 0.

So the markers come from signoff's copy of the partition's area, not from
the die's GDS, and signoff does not count them. This was read from its
output files and not from its code.

Third ECO round, r13e
---------------------

A third ECO round (eco3, commit 3327171) read r13's second round and a
fresh extraction of its wires. It judged loads to 0.26 pF and 2.2 ns,
which is signoff's limits at the 1.12 capacitance factor. It repaired
setup to 0.35 ns of margin, and gave clock pins over 0.18 ns of slew at
the slow corner a buffer of their own. Registers and latches only: a first
try also buffered the partition's clock pin, and was stopped before it
ended. The round ran outside make, from ``build-r13e/run_eco3.sh``, with
the Makefile stage's commands and variables (6 threads). Then came the
final stage and the stream, sealing and fill.

The round added 18 load buffers and one clock buffer (on
``clknet_leaf_243_u_core.clk_core_regs``, for stitch_lockup_7_0/GATE_N),
and routed 276 nets again. The resize that crashed OpenROAD in r11's third
round did not recur. Its final stage reads ``clk_core`` +0.29 ns at
nominal extraction, with hold +0.055 / +0.046 ns.

A quick signoff run on it, top-r13e-quick (``--only
slack,electrical,clocks``), read:

* slack: passes, 39 of 39 items, setup +0.003 ns and hold +0.047 ns.
* electrical: 1 pin over capacitance, place28639/X, 358.3 fF at slow and
  320.3 fF at typical against 300.
* clocks: 159.1 ps at typical on u_core.fitst_rdata[35]_reg/CLK, 1 pin.

Whole signoff run top-r13e
--------------------------

top-r13e ran every check on r13e's final database and GDS, from a
checkout of commit 3327171 (``build`` pointing at r13e's folder, in which
the partition's passing run corr-r13b is linked), with ``--record``. It
took 82 minutes at ``-j 10`` and ended ``SIGNOFF FAIL`` with 27 checks
passed and three failed:

=============== ======= ===================================================
Check           Result  Figure or line
=============== ======= ===================================================
slack           pass    39 of 39 items; setup +0.003 ns at func slow, hold
                        +0.047 ns; 32,552 timed endpoints
electrical      fail    1 pin: place28639/X 358.3 fF at slow and 320.3 fF
                        at typical against 300
clocks          fail    u_core.fitst_rdata[35]_reg/CLK 159.1 ps of slew at
                        typical against 150, 1 of 6,731 pins
drc             fail    the 809 Pad.fR markers at the bond pads, as in
                        top-r13; every other rule of the main decks 0
lvs             pass    28 of 28 items
ir              pass    VDD 0.390%, VSS 0.291% (at most 2%)
power           pass    60.46 mW, the partition counted at 11.93 mW
=============== ======= ===================================================

Every other check passes as in top-r13, and so do levels and goals. The
run wrote its figures to runs/signoff.csv (setup +0.003 ns, hold
+0.047 ns, 1,080,430 um2 of cells, 3,836,460 um of wire), and they are
committed as the die's first record, though the run is not signed off.
On r13e, ``make em-top`` passes at worst 0.7034 of the limit (VDD Via1, 0
of 778,199 segments over). ``make flat-timing`` reads setup func +0.291 /
+0.912 ns and shift +0.541 / +4.986 ns (slow / fast), and hold at least
+0.044 ns. ``make scan-shift`` passes on its final netlists (8 chains,
9,405 flops; the partition's 3 chains, 2,676 flops).

The two electrical and clock leftovers need the next round. place28639/X
was not among the nets that the third round buffered, although its
320 fF at nominal extraction is above the round's 0.26 pF. Why was not
looked into: the round's violator list is not written to its log. The
clock pin stays under the round's 0.18 ns threshold at the slow corner
while it reads 159 ps at typical, so that threshold is too high.

Bond pads with the kit's own pad (kitpad-drc)
---------------------------------------------

r13e's DEF was streamed again with the bond pad that the kit's own
script makes (``bondpad.py -rd diameter=70.0 -rd shape=square``, run at
stream time from the kit; a cell ``bondpad_70x70`` holding the kit's
``bondpad``), at the same place as the platform's pad. A ``signoff run
--only drc`` on that stream, without seal ring and fill, was made on a
copy of the configuration. The copy pointed ``files.gds`` at it. The
Pad.fR markers fell from 809 to 319. The 490 on Metal2 are gone, since
the kit's pad has no Metal2. The 56 each on Metal3, Metal4, Metal5 and
TopMetal1 and the 95 on TopMetal2 stay, and signoff counts them. The
density rules failed there, as expected on a stream without fill. They
are not a finding. The markers are the 4 um strip between the pad and
the I/O cell. So the next fix is 7 um of exit metal there, or the pad
where the kit's own layouts put it against the I/O cell. The flow is
unchanged for now.

Trial r14 (branch rtl-mulpipe)
------------------------------

The branch rtl-mulpipe (8e7848d) splits each lane product of the fit
accumulator over two cycles. The left operand times the right's signed
upper 9 bits and times its unsigned lower 10 bits are registered, and
their sum is registered next. The phases and the row tags follow one cycle
later. Its bench passes its 17 items (fit window 2,250 cycles, record
window 2,360). It adds 162 flops (6,891 top scan flops, chains of up to
1,196). Its trial r14 ran synthesis to global routing at 6 threads with
r11's partition, beside the other runs:

======================== ====================================================
Stage                    r14
======================== ====================================================
Placed ``clk_core``      -0.14 ns
Global route             -1.088 ns, overflow 0, worst u_core.smst_wdata[3] to
                         u_core.u_obs.multiplicand[53] (a hold buffer of the
                         tree stage, 0.68 ns, on the path)
======================== ====================================================

The multiply no longer binds, but the die as a whole is not better at
global routing than r13 (-0.804 ns). The branch is not merged. Its bench
figures would also move the recorded fit and record windows by more than
2%.
