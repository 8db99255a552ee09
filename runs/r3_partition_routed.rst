Run r3: the partition routed and signed off in full
===================================================

This is the first run that took ``gbb_corr`` through scan stitching, clock
tree, global and detailed routing, extraction and stream-out, followed by a
whole ``signoff run signoff/gbb_corr.toml`` (4 jobs, out folder
build/signoff/corr-r3). The flow was that of commit 9bf0a44 with the SDC and
floorplan edits of commit 2f24aec, before port buffering. The partition ran on
6 threads.

What we changed on the way
--------------------------

The first global route overflowed on Metal2 and Metal3 and never converged.
The maximum net degree was 2,789: a single tie-high cell drove the reset pins
of every flop without a reset, since every IHP flop has one. The floorplan now
gives each tied pin a tie cell of its own (``repair_tie_fanout``), and the
outline counts those cells (2,788 of them, 20,200 um2) at 58% density. With
no Metal5 in the partition, Metal3 keeps an adjustment of 0.15. The second
global route converged at once.

Detailed routing ended with 0 violations after 3 optimization passes. Four
antenna violations remained on the routed wires. The first attempt at a
diode round stopped on DPL-0036, because fillers left no room, and the
routing was lost with it. The stage now writes the routed database first,
takes the fillers out around the diode round and routes the touched nets
again, which left 0 antenna violations.

The hand-off files are written before extraction, since extraction drops
the router's patches.

Figures
-------

================================ ===================== ===================
Figure                           Flow (own reports)    signoff
================================ ===================== ===================
Setup, slow, func                +0.255 ns (final)     +0.508 ns
Hold, fast                       +0.035 ns (final)     +0.045 ns
Setup, slow, shift               not reported          +32.18 ns
Clock latency / skew             not reported          1.61 ns / 0.257 ns
Cell area                        429,918 um2 (66%)     429,918 um2 (66.1%)
Placed cells                     26,032                26,032
Wire length                      1,087,288 um          1,087,288 um
Router violations                0                     0
Antenna violations               0                     0
Power (workload)                 not run               12.89 mW
Static IR drop                   not run               0.107% (limit 1%)
DRC / LVS                        not run               0 / clean
Coverage, lines / branches       not run               99.5% / 96.7%
Mutants caught                   not run               25 of 30 (83.3%)
================================ ===================== ===================

The signoff run passed every layout, timing and deck check. It failed or
left open the following, each now in signoff/pending or fixed:

.. code-block:: text

   OPEN  structure    fail constant_output: ctx_addr[3]
   OPEN  electrical   fail port_buffers: 569 ports meet logic with no buffer or pad between
   OPEN  gatesim      0 of 22 items passed
         synth/test=ring: fails from seed1, seed2, seed3, ones:
         first transfer after reset: framing_count: expected 0, seen 1
   OPEN  mutants      25 of 30 caught (1 others proved equivalent)

``ctx_addr[3]`` is constant by design (the engine uses context words 0 to 6
only) and is now listed under ``[[allow]]`` with that reason. The ports get
buffers in the next run. The gate-level failures appear on the RTL as well
when every register starts from a random value (Verilator with
``--x-initial unique``), so the cause is registers whose power-up value still
matters after ``rst_n``; that is being fixed in the RTL. The mutant
survivors need directed tests.

Run r4 then buffered the ports. Buffers put on the ports after placement
formed a dense column at the east pin edge, and global routing failed there
(GRT-0116, total overflow 583, mostly horizontal at x = 670 to 720 um), so
the ports are now buffered before global placement, which spreads the
buffers with the rest.
