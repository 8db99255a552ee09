Havre-GBB integration notes
===========================

Havre-GBB is the baseband die of the L1/L5 survey receiver on IHP SG13G2:
a 3,302 x 2,447 um die with a 64-position pad ring around an L-shaped core,
nine SRAMs and one hardened partition, the correlator engine ``gbb_corr``.
These notes are for a chip team that takes the die, or the partition alone,
into its own design. Function, registers and port behaviour are in
Havre-GBB specification and Havre-GBB interfaces, the pinout and board
timing in Havre-GBB pad list.

The figures below come from release 1.2's run r26 and its whole signoff
runs corr-r26 (the partition) and top-r26 (the die), unless a sentence
names another run. Release 1.1's figures are in Run r22.

Releases
--------

A release is named by its commit, since the repository keeps branch main
alone. Each was built by one ``make signoff`` from a clean checkout into an
empty build folder.

======= ======= ====== ================================= ===================================
Release Commit  Run    Partition                         Die
======= ======= ====== ================================= ===================================
1.0     3942492 r18    ``SIGNOFF PASS gbb_corr: 28       ``SIGNOFF FAIL havre_gbb``: failed
                       passed`` (corr-r18)               grid, ir, drc and slack (top-r18)
1.1     109956b r22    ``SIGNOFF PASS gbb_corr: 28       ``SIGNOFF PASS havre_gbb: 30
                       passed`` (corr-r22)               passed`` (top-r22)
1.2     9170754 r26    ``SIGNOFF PASS gbb_corr: 27       ``SIGNOFF PASS havre_gbb: 29
                       passed`` (corr-r26)               passed`` (top-r26)
======= ======= ====== ================================= ===================================

Release 1.0 missed four checks of the die. Shift hold at the slow corner
failed by 0.871 ns at ``ring_in`` and ``ring_latch``, so a tester of that
release holds those inputs at least 2.9 ns after the scan clock edge. The
supply pins of the four scan clock delay cells were on no net, which failed
the grid check and left the IR check unable to run. One Metal2 space marker
sat on the top edge of the FITST SRAM. Release 1.1 carries the fixes of all
four and passes every check of both levels. Release 1.2 closes the die's
timing ahead of detailed routing and mends six defects of the observable,
fit, capture and configuration logic (Changes in release 1.2, below). Both
levels pass every check again, and so do the die's extra rules and the
project's own scripts. What stays open on release 1.2 is listed at the end
of these notes.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/gbb_corr`` and ``build/handoff/havre_gbb``, with a
manifest, and then checks them. ``HANDOFF_TOP`` and ``HANDOFF_CORR`` point it
at other folders holding ``final.odb``, ``final.gds`` and one
``final.CORNER.spef`` per corner, and ``HANDOFF`` moves the output. Nothing
of it is committed. The views of release 1.2 are those that r26's
``make handoff`` wrote from its final databases: 24 views of the two levels,
which the check passed, with the smallest clock-to-output delays at
0.777 ns (fast) to 1.783 ns (slow) for the partition and 2.184 ns to
5.320 ns for the die.

=========================== ==================================================================
File (LEVEL is the level)   Content
=========================== ==================================================================
``LEVEL.gds``               the final layout. For the die it is sealed and filled, with the
                            partition's layout inside.
``LEVEL.lef``               abstract (``write_abstract_lef``)
``LEVEL_slow.lib``,         timing model at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
``LEVEL_typ.lib``,          (``write_timing_model``), each written in a session that loads
``LEVEL_fast.lib``          only that corner and its SPEF
``LEVEL.v``                 final netlist without supply pins, fill cells left out
``LEVEL.pwr.v``             the same with supply pins (``-include_pwr_gnd``)
``LEVEL.slow.spef``,        extracted parasitics at each corner, with signoff's capacitance
``LEVEL.typ.spef``,         factors (1.12 slow, 1.0 typical, 0.88 fast) and the kit's via
``LEVEL.fast.spef``         resistances
``LEVEL.func.sdc``,         the constraints of the functional and the scan shift mode
``LEVEL.shift.sdc``
``manifest.tsv``            file, level, kind, corner, mode, the source and its sha256,
                            size and sha256 of every view
=========================== ==================================================================

The Liberty views are written from the flow's constraints of each level,
which time both modes at once (``scan_en`` and ``test_mode`` left free), so
a view carries the functional and the shift arcs. The clock ports of a view
have no driving cell, because ``write_timing_model`` would add its delay to
every arc. One corner is loaded at a time, because with several corners in
the session the fast view takes the slow corner's clock-to-output and hides
hold misses at the next level. The die's views read the partition's views
of the same corner.

flow/check_handoff.py fails when a view is missing, empty or differs from
the manifest, and when it is not what it claims: a Liberty without its
library name or cell, or whose nominal voltage is not its corner's, a SPEF
without ``*D_NET`` or with another corner's capacitance factor, a GDS
without the level as its only top cell, a LEF without its ``MACRO``, a
netlist without its module, or supply pins in the netlist without them. It
also fails when the three views' smallest clock-to-output delays are not in
corner order, which is how a fast view with the slow corner mixed in shows.

Supplies and IR drop
--------------------

============ ======== ====================================================
Net          Nominal  Pads
============ ======== ====================================================
``VDD``      1.2 V    8 ``sg13g2_IOPadVdd``, on every side
``VSS``      0 V      8 ``sg13g2_IOPadVss``, on every side
``IOVDD``    3.3 V    5 ``sg13g2_IOPadIOVdd``, one pair beside the notch
``IOVSS``    0 V      5 ``sg13g2_IOPadIOVss``
============ ======== ====================================================

The core is fed from its 16 supply pads through a ring on TopMetal1 and
TopMetal2 and a mesh of both layers, and the partition through its
TopMetal1 supply pins, which the die's TopMetal2 straps join. The
specification allows 3% of static drop on each rail. A cell in the
partition sees the die's drop to the partition's pins plus the partition's
own, so the budget is shared out between the levels:

=========== ============ ======================== ===========================
Level       Share        Measured                 Run
=========== ============ ======================== ===========================
die         2%           VDD 0.386%, VSS 0.325%   top-r26
partition   1%           VDD 0.0645%, VSS 0.0689% corr-r26
=========== ============ ======================== ===========================

A top that reuses the partition must keep its own drop at the partition's
pins within 2%. The die draws 72.28 mW in the bench's sustained workload at
the typical corner, the partition's 11.89 mW included. The supply nets'
current density stays at 0.829 of the technology LEF's limit at worst (VSS
Via1, ``make em-top`` on top-r26, 0 of 804,040 segments over), and at 0.573
in the partition (VDD Via1, ``make em-corr`` on corr-r26).

Power-up and reset
------------------

The specification gives no order between the core and I/O supplies.
``rst_n`` is held low while they come up and the clocks start, and for at
least its minimum length after that. It is asserted asynchronously and
released through a two-flop synchronizer in each clock domain, so each
domain leaves reset on its own clock's second edge after ``rst_n`` rises.

=================== ============================== ===================================================
Reset               Minimum length                 What it resets, and the ports meanwhile
=================== ============================== ===================================================
``rst_n`` low       4 periods of the slowest       every domain. ``out_clk``, ``out_valid``,
                    running clock: 400 ns with     ``out_data``, ``pps`` and ``ring_out`` are 0, and
                    ``ring_clk`` at 10 MHz, or     ring bits and latches are ignored
                    until two ``ring_clk`` edges
                    have passed
``core_reset`` = 1  one ring transfer (257         engine, sum, context, loop, fit, observable and
                    ``ring_clk`` periods), from    output units. ``out_clk`` is held low and
                    one accepted latch to the      ``out_valid`` is 0. The ring keeps shifting and
                    next                           latching, and status reads keep working.
``capture_run`` = 0 one ring transfer              the IF domain. ``pps`` is 0, no samples are written
                                                   and the core sees no block. After ``capture_run`` is
                                                   set, the IF reset lasts until the engine's block is
                                                   done.
=================== ============================== ===================================================

A core reset clears every core pipeline in 16 cycles, and the IF domain
needs 3 ``if_clk`` edges, so a ring transfer covers both. No reset clears
the SRAMs, so after ``rst_n`` every channel is inactive and the host sets
each one up again before it enables it.

The ring's synchronizer uses the first two ``ring_clk`` edges after
``rst_n`` rises. Before its first transfer the host therefore gives at least
two edges with ``ring_latch`` low and then one latch with nothing shifted.
That latch is a status read and counts no framing error.

Clocking
--------

============ =========== =========== =================================================
Clock        Pad         Period      Relation
============ =========== =========== =================================================
``clk_core`` core_clk    8.333 ns    main clock, 120 MHz
``clk_if``   if_clk      25 ns       40 MHz from the front-end, asynchronous to core
``clk_ring`` ring_clk    100 ns      10 MHz from the host, asynchronous to core, and
                                     may stop between transfers
``clk_out``  out_clk     16.666 ns   forwarded, core divided by 2
``clk_scan`` scan_clk    40 ns       25 MHz, the only clock in test mode
============ =========== =========== =================================================

Every crossing between the core, IF and ring domains is a synchronized
toggle or level with held data qualified by it. The die's constraints bound
each crossing to 8 ns and take hold off it.

``out_clk`` is the output of a toggle flop in ``gbb_out`` on ``clk_core``,
leaving through its own output pad. It toggles on every core cycle while the
core is out of reset. ``out_data`` and ``out_valid`` change only on the core
edge at which ``out_clk`` falls. The host, capturing on the rising edge of
``out_clk``, sees one core period (8.333 ns) against its 7 ns of setup and
a full period against its 1 ns of hold. The constraints create ``clk_out`` on the
``out_clk`` port as the core clock divided by 2, with its latency
propagated through the toggle flop and the pad, and move the checks to
those edges with two multicycle settings on these ports alone. At 10 pF the
worst setup slack at the port is +0.390 ns (``out_data[2]``, slow corner)
and the worst hold slack +6.280 ns (``out_valid``, slow corner), in
top-r26. A board that loads ``out_clk`` differently from the data pads
changes the skew between them.

Ring programming
----------------

The ring is a 256-bit shift register. The host shifts bit 255 first and
latches. Each accepted latch copies every field at once, and a toggle field
acts when it differs from the previous accepted latch, so each transfer
repeats the fields that are not meant to change. The order after reset is:

1. Two ``ring_clk`` edges with ``ring_latch`` low, then a latch with nothing
   shifted, which reads status.
2. The reference shape: 128 transfers with every channel disabled, each an
   indirect write to SHAPE of four entries (``cmd_target`` 1, ``cmd_go``
   toggled).
3. For each channel, still disabled: CTX words 0 to 6, FITST word 0 and the
   SMST words, one indirect write per transfer. One write can wait for its
   memory at a time, and a write latched while another waits is refused and
   counted in ``refused_count``.
4. Loop shifts, ``fit_iters``, ``fit_damp`` and ``hatch_shift``, the PPS
   offset and ``pps_enable``, and a time set (``time_set_go`` toggled).
5. ``capture_run`` = 1 and ``ch_enable``. The effective enables follow at
   the next block start.

A latch after any count other than 256 or 0 shifted bits keeps the old
configuration and counts a framing error. Status reads show the refused and
framing counts, which the host should find unchanged after setup. To change
a channel in operation the host disables it, waits for the enables to take
effect (``ch_active`` in status), writes it and enables it again.

Test mode and scan
------------------

``test_mode`` = 1 puts every clock tree on ``scan_clk`` through the clock
multiplexer at its root, makes ``rst_n`` the only reset of every domain
(synchronizers bypassed) and gates off the internal reset requests
(``capture_run``, ``core_reset``), so that a pattern shifted through those
flops never resets a chain. ``rst_n`` stays high while shifting. ``scan_en``
= 1 shifts. Clock gates are ``sg13g2_slgcp_1`` with their test enable on
``scan_en``. The die's two gates, of the fit and the observable unit, are
copied at the clock-tree stage onto the leaves of their sinks, each copy on
its gate's enable and ``scan_en``. In r26 that gives 724 gates at the leaves
(602 for the fit, 122 for the observable unit), 722 of them copies.

===== ============== =============== ========= ===== ==============
Chain Input          Output          Partition Total Lockup latches
===== ============== =============== ========= ===== ==============
0     ``if_data[0]`` ``out_data[0]`` 892       1,192 0
1     ``if_data[1]`` ``out_data[1]`` 892       1,193 0
2     ``if_data[2]`` ``out_data[2]`` 892       1,192 0
3     ``if_data[3]`` ``out_data[3]``           1,193 0
4     ``if_data[4]`` ``out_data[4]``           1,192 0
5     ``if_data[5]`` ``out_data[5]``           1,192 0
6     ``if_data[6]`` ``out_data[6]``           1,193 0
7     ``if_data[7]`` ``out_data[7]``           1,192 2
===== ============== =============== ========= ===== ==============

The chains of r26 hold 9,539 flops, 2,676 of them in the partition's own
3 chains (``scan_in[2:0]`` to ``scan_out[2:0]``), which chains 0 to 2 pass
first.
Chain 7 moves from the ``clk_core`` tree to the ``clk_ring`` and ``clk_if``
trees through two lockup latches (``stitch_lockup_7_0`` and
``stitch_lockup_7_1``, ``sg13g2_dllrq_1``), open while the launching
flop's clock is low. No chain ends on a synchronizer's first stage. The
scan shift simulation passes through every chain of r26's final netlists
of both levels (``make scan-shift``).

In test mode scan_clk reaches the IF and ring clock multiplexers through
two delay cells each (``scan_clk_delay_if_*`` and ``scan_clk_delay_ring_*``,
``sg13g2_dlygate4sd3_1``), which the functional clocks do not pass. Those
two trees are about 1.1 ns shallower than the core tree (mean latency
2.184 ns for ``clk_if`` and 2.172 ns for ``clk_ring`` against 3.269 ns for
``clk_core`` at the slow corner, on r26's clock-tree database). Behind the
delay cells their registers see ``clk_scan`` at a mean of 3.600 and
3.591 ns, against 3.244 ns on the core tree. The shift frequency is
25 MHz (``clk_scan``, 40 ns), with the scan inputs at 10 ns max and 2 ns min
and the outputs at 7 ns and 1 ns against scan_clk at its pin, as in
functional mode. The ring's inputs have the same budget against
``clk_scan`` in the flow's constraints, so every stage repairs their hold
behind the delay cells. On r26's final database (top-r26) shift meets
setup by +0.109 ns and hold by +0.092 ns at the slow corner, and hold by
+0.074 ns at the fast corner.

Capture (``test_mode`` = 1, ``scan_en`` = 0) puts every domain on
``scan_clk``, so crossings become single-clock paths. The capture-mode
timing must meet setup and hold on every path before patterns are used. On
r26's routed and extracted die it meets setup by +0.109 / +4.867 ns (slow /
fast) and hold by +0.211 / +0.074 ns (``make capture-timing``).

The notch
---------

The northeast 35% of the core's width and height, from (2,038.08, 1,481.76)
(the fixed outline), is kept for the front-end ADC that the next revision
brings on die. It has no rows, no cells and no signal wires (a hard
placement blockage and obstructions on Metal1 to Metal5, which start 0.5 um
above the notch line so that the row below keeps its VSS rail). It holds the
supply mesh, which crosses it on TopMetal1 and TopMetal2 (12 and 8 straps of
each of VDD and VSS in r13e's layout), and in the GDS the density fill that
the stream adds on every layer. In r26's stream the lowest density window of
each layer lies outside the notch (Metal1 39.4%, Metal2 30.3%, Metal3 33.2%,
Metal4 30.1%, Metal5 38.2%, TopMetal1 36.1%, TopMetal2 36.0%). The 8 pad
positions at the east end of the north side hold I/O filler and are not
bonded, and the east I/O supply pair sits beside the notch. Routes from the
north arm to the east pads bend round the notch's southwest corner.

Reusing the partition
---------------------

``gbb_corr`` is logic only, with its signals on Metal1 to Metal4 and its
supply pins on TopMetal1, so a top may route over it on Metal5. Its ports
are in Havre-GBB interfaces, section Partition ``gbb_corr``. Every output
leaves from a flop at its edge and every input is registered once inside.
Its flow constraints give the outside 5.5 ns of the period for wires and
station flops, 4.0 ns for ``rst_n`` and 2.0 ns for ``scan_en``, against the
mean clock arrival at its registers.

Its single clock ``clk`` reaches 2,676 register clock pins through the
partition's own tree, whose latency a top allows for when it balances its
tree. The figures are OpenSTA's ``report_clock_latency`` in the sessions
that write the hand-off views of r26's layout (``make handoff``), rising
edges, with the 5% OCV derates of the constraints:

======= ================== ================= ==========
Corner  Earliest pin (ns)  Latest pin (ns)   Skew (ns)
======= ================== ================= ==========
slow    1.218              1.604             0.386
typical 0.784              1.035             0.250
fast    0.542              0.733             0.190
======= ================== ================= ==========

The Liberty views carry the tree's delay as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` (1.282 to 1.527 ns at
the slow corner). Standing alone, the partition's 749 port registers see
the clock at a mean of 1.607 ns (slow), 1.025 ns (typical) and 0.699 ns
(fast) after its pin (corr-r26), which is the arrival that its constraints
budget against.

A top should feed the pin early by about that latency. In this die the pin
hangs from the root buffer of the macro tree (``clkbuf_0_u_core.clk_core``),
one buffer below the clock multiplexer. In r26's flat timing at the slow
corner the clock leaves that buffer at 1.718 ns and reaches the partition's
``ep_valid_reg`` at 3.413 ns, while the top's ``clk_core`` registers see it
from 2.276 to 3.364 ns (``report_clock_latency`` in the die's hand-off
session). Flat timing of r26 with the partition inside meets setup and hold
in both modes at the slow and fast corners: in functional mode setup
+0.206 / +0.777 ns and hold +0.211 / +0.066 ns, in shift mode setup
+0.109 / +4.867 ns and hold +0.092 / +0.066 ns (slow / fast).

Open items
----------

Release 1.2 passes every check of both levels. What a user of it should
know:

* The die's worst setup is in shift mode, +0.109 ns on the 8 ns path delay
  from ``rst_n`` through the reset tree into ``u_core.ctx_hw_wdata[24]_reg``,
  and its worst hold is +0.074 ns at the fast corner, on
  ``u_core.fitst_wdata[54]_reg`` to the FITST SRAM's ``A_DIN[54]``. The
  setup is just above the ECO rounds' margin of 0.1 ns, so no round acted on
  it, and the hold just under their margin of 0.08 ns. Both meet the final
  aims of +0.10 ns and +0.05 ns.
* Global routing of the die reads -0.271 ns in the fit accumulator's lane
  products, and detailed routing starts at -0.047 ns. Two ECO rounds act
  after it, and a late change to the die should plan for both.
* Area: the die holds about 2.7 times the planned cell count, mostly the fit
  unit, the sum queue and the ring's shadow and status registers. The
  synthesized cells fill 52.8% of the L against the target of 52% within
  1 point, so added logic needs area found elsewhere.
* Placement leaves the forwarded clock's output checks out, because that
  clock's latency through the toggle flop and the ``out_clk`` pad is only
  known once the trees are built. From the clock-tree stage on, the flow
  times them against ``clk_core`` at the toggle flop's clock pin, and
  signoff meets them (above).
* TAPS is fixed at 7. At 9 and 11 only the RTL bench was run, and nothing
  was laid out.
* Mutants that the bench cannot show are listed with their reasons in the
  README. The bench runs two indirect writes during a core reset in
  mid-traffic, but whether the first of them reached CTX is not read back
  at the pins.
* Release 1.2 loses an indirect write that travels in the same ring
  transfer as the ``core_reset`` = 1 that starts a core reset, and takes a
  second write latched during that reset where it should refuse it. A host
  of release 1.2 therefore sends ``core_reset`` and its writes in separate
  transfers. Its GDS also breaks two rules of the kit that signoff does not
  check, an antenna ratio on six nets and TM2.bR on the core ring. The
  README lists all three under Known issues. Main mends them, and no
  release carries the mends yet.

Changes in release 1.2
----------------------

Release 1.2 carries two groups of changes after release 1.1: the die's
timing closed ahead of detailed routing, and the mends of six defects in the
observable, fit, capture and configuration logic. A user of release 1.1
will see these differences:

* The fit, observable and loop units are pipelined further. The read
  latency stays 7 cycles on both bands.
* Each Gauss-Newton iteration of the fit solves its 4 x 4 normal equations,
  so the fit finds the direct ray beside a reflection with the loops closed
  (Havre-GBB specification, Fit unit, for the accuracy). The fit takes
  longer: the bench's workload run on the final netlist measures a fit
  window of 3,245 cycles and a record window of 3,340 in top-r26 (release
  1.1: 2,199 and 2,310).
* The Hatch filter takes the samples between two epochs from an 18-bit
  count that a time set or the week wrap never moves, so ``p_smooth``
  follows ``p_raw`` across both, and it takes ``p_raw - p_pred`` modulo
  2^32. SMST words 2 and 5 hold that count (Havre-GBB interfaces, Memory
  layouts). A record restarts the filter when its epoch comes 2^17 samples
  (3.3 ms) or more after the channel's last one, modulo 2^18. An SMST write
  to a channel that still owes a record waits until the record's SMST word
  1 is written.
* A capture restart waits until the engine has finished the block it is
  reading, up to about 11 us after the shortest stop, and time sets latched
  while capture is stopped wait in the IF domain, so the last of them loads
  on the first sample of the capture.
* The die's two clock gates are copied onto the leaves of their sinks
  (Test mode and scan, above).
* The synchronized resets, ``test_mode`` and ``scan_en`` are distributed as
  trees built by location at placement.
* The die holds 9,539 scan flops in chains of 1,192 and 1,193 (release 1.1:
  9,405 in chains of 1,175 and 1,176).
* The die draws 72.28 mW on the workload at the typical corner (release
  1.1: 60.73 mW), and its hand-off views give a clock-to-output of 2.184 ns
  (fast) to 5.320 ns (slow) (release 1.1: 2.545 to 6.328 ns).
