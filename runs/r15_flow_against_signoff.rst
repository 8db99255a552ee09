Run r15: the flow reads the die as signoff does
===============================================

Run r13e met setup at signoff by 3 ps, after a third ECO round that had to
repair to guessed margins (0.26 pF, 0.35 ns, 0.18 ns of clock slew at the
slow corner), because the flow's own figures were about 0.28 ns kinder than
signoff's. We looked for every difference between the flow's timing and
signoff's on the same database, took them out of the flow, and rebuilt the
die from r13's clock-tree database with the corrected flow (run r15, commit
b589291, 8 threads). The partition was also rebuilt from synthesis on the
same commit (run r15c, 6 threads) to see the flow through at that level.

Where the flow and signoff differed
-----------------------------------

We read signoff's own scripts and files in top-r13e's run folder (its
parasitics and timing folders) and compared them with the flow's final
stage. Four differences turned up:

* Capacitance per corner. signoff extracts once with the kit's nominal
  rules and times the slow corner with 1.12 times that capacitance and the
  fast corner with 0.88 times (``*C_UNIT 1.12 PF`` and ``0.88 PF`` over the
  same numbers). The flow read the nominal SPEF at both corners.
* Via resistance. signoff sets each cut layer's resistance before it
  extracts (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm, the
  kit's technology LEF values). The platform's setRC.tcl, which every stage
  sources for its estimates, sets the database's vias to a tenth of that,
  and the databases keep those values, so the flow extracted with 2 ohm
  vias.
* Standard-cell Liberty. signoff times with the copy of the kit's views in
  the flow platform (revision 0.1.3); the flow read the kit's own copy
  (revision 0.1.4). On r13e's worst setup path (``core_unit_sync_q`` to
  ``smst_wdata[32]``) the kit's copy read 0.09 ns slower, about 1% on each
  stage.
* Clock-pin slew. signoff judges it at the typical corner, which the flow
  never loaded; the third round of r13e judged it at the slow corner against
  0.18 ns.

The flow now writes one SPEF per corner with signoff's factors, sets the
kit's cut resistances before each extraction (flow/parasitics.tcl), times
with the platform's standard-cell Liberty (synthesis still maps with the
kit's), and loads the typical corner in the ECO rounds and the final stage.
The ECO rounds and the final stage also read the partition's routed views,
where they had read its placed ones. A new script, flow/mode_timing.tcl
(``make mode-timing``), times one mode and one corner a session with the
signoff constraints of that mode, as signoff does.

On r13e's final database, before and after, against top-r13e:

=============================== =============== =============== ===============
Figure                          flow, before    flow, after     top-r13e
=============================== =============== =============== ===============
func setup, slow                +0.291 ns       +0.003 ns       +0.003 ns
shift setup, slow               +0.541 ns       +0.043 ns       +0.043 ns
func setup, fast                +0.912 ns       +0.920 ns       +0.920 ns
hold, fast (both modes)         +0.044 ns       +0.047 ns       +0.047 ns
hold, slow                      +0.055 ns       +0.104 ns       +0.104 ns
place28639/X, slow              0.32 pF         0.36 pF         358.3 fF
Worst clock pin at typical      not measured    159.6 ps        159.1 ps
Clock pins judged               none            6,750           6,731
=============================== =============== =============== ===============

"Before" is the flat timing of r13e (nominal SPEF at both corners, 2 ohm
vias, the kit's Liberty) and the final stage's capacitance report; "after"
is flow/mode_timing.tcl. Setup and hold now agree to the picosecond,
capacitance to 1% and clock-pin slew to 0.5 ps. We count 19 more clock
pins than signoff, since clock gates' clock pins are in our list.

The estimates before extraction got the same treatment. flow/layer_rc.tcl
measures each routing layer's resistance and capacitance per um on a
routed die (generated file flow/rc/havre_gbb.layer_rc, from r13e), and the
die's stages use those values with signoff's corner factors in place of
setRC.tcl's. The biggest change is Metal5: setRC gives 86 aF/um, the die's
extraction 161. Metal2 to Metal4 read 9 to 19% lower than setRC's.

Long nets after detailed routing
--------------------------------

r12 and r13 both began their first ECO round near -3.1 ns. The worst nets
(``_141621_/Y`` with 3.99 ns of slew, ``_140037_/Y``, ``_129000_/Y`` and
others) all cross the 784 um wide fitst SRAM north to south, with the driver
below it and the loads above. No vertical routing layer crosses an SRAM
(Metal4 is blocked there and TopMetal1 is kept for the supplies), so the
global router sends them around its west end: ``_058816_`` has 262 um of
HPWL and about 1,270 um of guides, and extracted at 0.265 pF and 882 ohm on
an ``o21ai_1``. The die's global-route stage repaired nothing, since in run
r7 repair_design on global-route parasitics had kept legalizing the whole
die. That is no longer so: in r15 it took 22 s.

The die's global-route stage now runs repair_design on global-route
parasitics with the measured layer RC. In r15 it found 26 slew and 17
capacitance violations, inserted 46 buffers in 40 nets and resized 6 cells
(76 pins over a limit before, 24 after, all of them board-loaded pad pins). The
first ECO round then started from -1.541 ns instead of r13's -3.143 ns, but
still found 97 pins within 5% of a slew or capacitance limit. On the 36 nets
that it buffered, the global-route estimate had read 0.55 to 0.90 (mean
0.76) of the extracted load at the slow corner, so commit 5a3bc53 raises
that repair's margins to 30%. That change has not been run yet.

Setup at global route stays at -0.975 ns (the fit accumulator's multiply,
as in r13). We tried repair_timing on global-route parasitics once on r13's
tree database; its first pass had not ended after 30 minutes, and we
stopped it. Detailed routing therefore still starts about 1 ns short, and
the ECO rounds close it.

ECO rounds
----------

Each round now reads signoff's limits with signoff's factors, writes every
slew, capacitance and fanout violator and every clock pin over the limit to
its log, and repairs to margins over the real limits: setup to +0.1 ns, hold
to +0.08 ns, loads and clock pins with a guard of 5% (142.5 ps at typical
for clock pins). A round that finds nothing to repair copies its input.

================= ============ ============ ============ =============================
Round             Setup before Hold before  Repairs      Nets routed again
================= ============ ============ ============ =============================
eco               -1.541 ns    -0.309 ns    36 load and  1,969 (31 antenna diodes after)
                                            2 clock
                                            buffers,
                                            168 hold
eco2              -0.125 ns    +0.002 ns    1 load       85 (5 antenna diodes)
                                            buffer
eco3              +0.091 ns    +0.078 ns    1 load       32 (1 antenna diode)
                                            buffer
================= ============ ============ ============ =============================

The clock buffers went to ``u_core.fitst_rdata[35]_reg/CLK`` (252.6 ps at
typical after r15's route) and ``stitch_lockup_7_0/GATE_N`` (153.5 ps). The
last two rounds each buffered one net of a chain of placement buffers
(``place28674`` to ``place28676``). Each round counted the 24 board-loaded
pad pins as loads to repair and so never ended early; 936ad94 leaves them
out of that count.

The final stage and flow/mode_timing.tcl on r15's final database:

============================== ==========================================
Figure                         r15 final (flow, as signoff times it)
============================== ==========================================
func setup slow / typ / fast   +0.096 / +0.921 / +0.921 ns
shift setup slow / fast        +0.531 / +5.178 ns
hold slow / fast               +0.133 / +0.081 ns (both modes)
Slew, capacitance, fanout      only the 24 board-loaded pad pins
Clock pins at typical          6,749, worst 112.5 ps (the partition's clock
                               pin), none over 150 ps
Wire after detailed route      3,852,861 um
Cell area (final stage)        2,559,221 um2 with the SRAMs and partition
============================== ==========================================

Flat timing (``make flat-timing``, with the partition's SPEFs from its
signoff run corr-r13b) reads func slow +0.096 ns, shift slow +0.531 ns and
hold +0.074 ns at the fast corner, 7 ps under the hold that the partition's
views give. The capture cycle of the scan test (test_mode = 1,
scan_en = 0, every tree on clk_scan), run for the first time on a routed
and extracted die, passes: setup +0.531 / +5.178 ns and hold +0.178 /
+0.081 ns at slow and fast. The flow's own constraints time those paths
too, since they leave test_mode and scan_en free, so the ECO rounds repair
their hold with the rest.

Bond pads
---------

The stream now places the kit's own 70 um square bond pad (the kit's
bondpad PCell, as its bondpad.py makes it) with two changes. It gets 8 um of
exit metal on each of its layers (Metal3 to TopMetal2) toward the I/O cell,
so the metal leaving the pad opening runs at the pad's full width for more
than the 7 um that Pad.fR asks for; the I/O cell's own pad metal narrows
about 4 um into the cell. And the 132 TopVia2 cuts that ring the opening,
across its edge, are left out (Pad.kR); the pad's TopMetal2 joins the I/O
cell's through the exit metal. The pad sits 8 um further out, which leaves
the opening 27.7 um from the seal ring (Pad.dR asks for 25).

Before the die's run, we ran the kit's main deck and its extra rules on a
small layout of three I/O cells with these pads, one of them turned as on
the east side. Both reported 0 markers.

Whole run top-r15
-----------------

top-r15 ran every check on r15's final database and sealed, filled GDS,
from a checkout of b589291, with the feed points regenerated from r15 (the
same as r13's) and the kit's extra rules in a run of their own. It took 48
minutes at ``-j 9`` and passed 27 checks. Every item that judges the design
passed:

=============== ======= ===================================================
Check           Result  Figure or line
=============== ======= ===================================================
slack           pass    setup +0.0956 ns (func slow), hold +0.0807 ns
                        (func fast); shift slow setup +0.531 ns
electrical      pass    no pin over a limit; the 12 output pads' board load
                        is held to their tables' range
clocks          pass    no clock pin over 150 ps at typical
drc             pass    0 markers in the main decks and density, the bond
                        pads' Pad.fR included (809 in top-r13e)
lvs             pass    28 of 28 items
ir, power       pass    VDD 0.390%, VSS 0.293%; 60.47 mW
goals           pass    9 of 9, the die area among them (8,079,994 um2)
=============== ======= ===================================================

It failed on four checks all the same: electrical, clocks and drc on their
pending rows from top-r13e, which nothing failed under any more ("remove the
row"), and record, on one figure (5,974 excepted endpoints against top-r13e's
5,982). The pending list is now empty, and top-r15b reruns the whole check
on the same layout, from a checkout of the commit that empties it, with
``--record``.

``make em-top`` on top-r15's currents passes at 0.7076 of the technology
LEF's limit at worst (VDD Via1), 0 of 778,377 segments over it. The scan
shift simulation passes on r15's final netlists (8 chains, 9,405 flops; the
partition's 3 chains, 2,676 flops).

Whole run top-r15b
------------------

top-r15b ran every check again on the same layout, from a checkout of
8840265: the pending list empty, the bench of 12 runs with the test-mode
run in it, and ``--record``. It took 68 minutes at ``-j 9`` beside the
extra rules and a CI run, and passed 29 checks: every check of top-r15
that passed, and electrical, clocks and drc now without pending rows.
Mutants caught 28 of 30 by the design's own bench (93.3%, bar 85%) and 19
of 20 in the control draw (95%, bar 70%); coverage read 99.5% of lines and
99.3% of branches.

It failed on gatesim, in one item: the new test-mode run on the final
netlist, at every seed (``test mode: out_data carries the scan outputs, 0
before any shift: expected 0, seen 74``). That run holds two assumptions
that only the RTL's tied scan outputs meet. Its check that the scan outputs
read 0 before the first shift fails on the stitched netlist, whose chain
ends show their flops' state, which the specification does not fix. With
that check left out, a gate-level run of our own (signoff's compile of
top-r15b, rebuilt with the changed bench) stopped on ``record cut after 4
bytes``: the bench's port monitor reads the scan outputs as a record. The
change went back out (f19cfa0), and the miss stands in signoff/pending. The
run's checks must be made to hold stitched or not; top-r15, whose bench
had no test-mode run, passed gatesim on the same netlist.

With ``--record`` top-r15b wrote the die's figures to runs/signoff.csv,
which takes them over from top-r13e: setup +0.0956 ns, hold +0.0807 ns,
60.47 mW, 3,839,920 um of wire and 5,974 excepted endpoints of 32,548.

Extra rules, top-r15-extra
--------------------------

The kit's extra rules ran on the same GDS with ``signoff run --only drc`` on
a copy of the configuration with ``extra_rules = true``, at ``-j 5``. Its
drc check passed (104 minutes). Extra decks 0 to 4 report 0, the pads'
Pad.fR and Pad.kR included (top-r13-extra: 809 and 8,064). Deck 5 reports
108 M2.d and 10 M3.d markers, which signoff does not count, all
inside the partition's outline. We looked at one of them in the files. At
(895.52, 1574.16) the die's final.gds and the partition's own GDS hold an
M2 shape 1.55 um long, with a Via1 and a Via2 cut on it. signoff's
checked.gds of this run holds only 0.29 um of that shape and neither cut,
and the marker is that 0.2 x 0.29 um piece. The partition is a black box
in the die's run, and its copy there lacks the vias that the layout has.
The partition's own run, corr-r13b, passes the same decks on its full GDS.

Partition, r15c
---------------

The partition rebuilt from synthesis on b589291 closed in one ECO round
(setup +0.023 ns before it) and read +0.238 ns setup and +0.075 ns hold at
the final stage. Its whole run corr-r15c passed 28 checks and failed only
``record``: its setup slack of +0.219 ns is 0.475 ns under the recorded
+0.694 ns of corr-r11r's layout (the record allows 0.167 ns). That is a new
layout, timed for the first time with the flow's new parasitics, so
``make signoff`` records its figures. r15's die still holds run r11's
partition, which corr-r13b signed off.

Mutant survivors
----------------

The bench got a test-mode run of its own (``test=test_mode``, 12 runs in
all), a directed check of the first dump's sums after a reload (DR-12, at
the end of ``test=sums``) and a check that the observable unit's result
queue never overflows under a burst of fit results (end of
``test=channels``). Each was seen to fail on a broken scratch copy of the
RTL (the reload check read 10384 and 16769040 for 4400 and 16774528; the
queue check sent channel 15's record twice with a 2-entry queue). Set-up
writes with capture stopped and every unit idle now run the core clock at a
quarter rate, which took the 12 runs to 28.0 s in all (run tb-top, 45 s
before).

================================= ============== ============== ============
Draw                              Bar            Before         After
================================= ============== ============== ============
top, all, main bench alone        26 of 30       25             28
top, control                      14 of 20 (70%) 19             19
partition, all                    26 of 30       27             27 (26)
partition, control                14 of 20 (70%) 17             17
================================= ============== ============== ============

"Before" is the bench on b589291, "after" runs tb-top and tb-corr on
9d09b07. One of the partition's 27 (``gbb_corr_nco.sv:141``, proved
equivalent in the run before) counted as a hang of ``test=ring`` whose log
is empty and which passes in 2 s when run again, so the bench itself
catches 26, exactly the bar.

No input sequence shows most of the survivors. ``gbb_corr_lane.sv:307``,
``:271`` and ``:256`` change the Q sums of taps 0 or 6: the loop reads Q
only at the early, prompt and late taps and the fit reads only I, so the Q
data path of taps 0, 1, 5 and 6 is written to SUM and read by no unit. That
logic serves no function; the RTL is frozen, so it stays, and we list it.
``gbb_corr_nco.sv:139`` sets stage 12 of the L1 generator, which no chip or
feedback reads for code settings 0 to 9. ``gbb_if_link.sv:128`` fires the
settings toggle on almost every cycle, which lands the same settings about
two if_clk edges sooner, inside the 1 us that the specification allows.
``gbb_fit.sv:103`` lets the fit's clock gate run while idle, a power
difference only. ``gbb_corr.sv:401``'s flop has an input of 0 from the
first clock of any reset, and its readers are held in the same reset.
``gbb_corr.sv:498`` counts one more dropped block when a core reset starts
in the cycle of an overrun pulse, which the specification leaves open.
``gbb_corr_flush.sv:111`` can be seen at the pins (channel 7's epoch in
word 255 and channel 8's in word 0 of one block, through a fit with a
loaded shape table), but three versions of that case did not catch it, and
it stays a survivor.
