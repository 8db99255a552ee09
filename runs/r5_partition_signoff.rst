Run r5: the partition with buffered ports and an ECO round
==========================================================

Run r5 rebuilt ``gbb_corr`` with the flow of commit a227109 on 6 threads:
every port buffered before global placement (the scan ports get theirs at
stitching), clock tree, global and detailed routing, one ECO round, then
extraction, the hand-off views and the GDS. ``signoff run
signoff/gbb_corr.toml`` ran whole (4 jobs, out folder build/signoff/corr-r5).

Global routing converged with the buffers spread by the placer, where r4's
buffers at the pins had overflowed. Detailed routing ended with 0
violations and 0 antenna violations.

The ECO round found two nets over the fanout limit of 8 (15 and 9 loads)
and inserted 3 buffers; on the placement estimate no setup or hold
endpoint needed repair. Its first three forms stopped: extraction in the same session
drops the router's patches and left non-orthogonal wires (DRT-1010), and
the placement or global-route estimate clashed with an incremental global
route on a database read from disk (EST-0104, RSZ-0074). The round that
works repairs on the placement estimate with every unchanged cell locked
during legalization, destroys the wires of the 5 nets that changed, makes
fresh global routes and lets the detailed router route only those nets.

=============================== ============== ============== ==========
Figure                          r3             r5             limit
=============================== ============== ============== ==========
Setup slack (signoff, slow)     +0.508 ns      +0.674 ns      0
Hold slack (signoff, fast)      +0.045 ns      +0.058 ns      0
Shift setup (signoff, slow)     +32.18 ns      +32.34 ns      0
Clock latency / skew            1.61 / 0.26 ns 1.55 / 0.29 ns
Clock slew at typical           48 ps          64 ps          150 ps
Cell area                       429,918 um2    432,965 um2
Placed cells                    26,032         26,564
Wire length                     1,087,288 um   1,110,569 um
Router / DRC violations         0 / 0          0 / 0          0
Power (workload)                12.89 mW       12.90 mW
Static IR drop                  0.107%         0.061%         1%
Lines / branches covered        99.5% / 96.7%  100% / 100%    90%
Mutants caught                  25 of 30       25 of 30       26
=============================== ============== ============== ==========

The run ended with every layout, deck, timing and logic check passed and
three open items:

.. code-block:: text

   FAIL  electrical   fail pending/*: nothing fails under the pending row gbb_corr:electrical: remove the row
   OPEN  gatesim      20 of 22 items passed
         fail synth/test=ring: fails from seed1, seed2, seed3, ones: channel 0 record
         time 3647 modulo 8: expected 0, seen 7
   OPEN  mutants      83.333 % (at least 85), 25 of 30 caught
   OPEN  record       runs/signoff.csv has no row for gbb_corr

The FAIL is only the pending row for the port buffers, which the run no
longer needs; the row is gone. The gate-level runs were 0 of 22 in r3.
Two bench faults caused most of that: the power-up reset was no edge,
which a simulator needs to reset flops whose clock is stopped (the ring
domain), and the ring run enabled a channel it had not set up. The ring
run still fails from every random start, on the RTL as well, later in the
run. Its cause is not found yet. The record needs a passing run.
