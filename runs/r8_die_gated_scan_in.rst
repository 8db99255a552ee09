Run r8: the die from the gated scan inputs, with pad straps
===========================================================

Run r8 rebuilt ``havre_gbb`` from synthesis with one RTL change: ``scan_en``
now gates the scan inputs on ``if_data`` in ``gbb_core``. Run r7's flat
timing and signoff both read the functional-mode paths from ``if_data``
into the chain heads' scan data pins as a ``clk_if`` to ``clk_core``
crossing that no bound of 8 ns can meet, since the input delay alone is
10 ns. The partition is that of run r7. The flow is that of the branch
commits up to 3876a77 (8 threads throughout), which adds to r7's flow:

- a strong buffer beside the driver of each net whose extracted load
  breaks a slew or capacitance limit, in each ECO round,
- straps from the 16 core supply pads to the core ring, drawn by
  flow/pad_straps.tcl in the final stage, because pdngen's
  ``-connect_to_pads`` drew none and r7's core had no metal path to its
  supply pads,
- the die's ports moved from TopMetal2 to Metal5 over their pads' pins,
- supply feed points for signoff on the pad straps
  (signoff/havre_gbb.sources.toml, from flow/power_sources.tcl).

The antenna round after each ECO route came after this run's second ECO
round had started, so r8 has none.

Flow figures
------------

================================ ============ ============ ============
Figure (slow corner)             r7           r8           note
================================ ============ ============ ============
Placed ``clk_core`` WNS          -0.15 ns     -0.34 ns     r7 is r6's placement
Global route ``clk_core`` WNS    -1.51 ns     -3.13 ns     estimate
Before ECO 1 (extracted)         -1.81 ns     -2.77 ns
Before ECO 2 (extracted)         -0.29 ns     -1.07 ns
Final (flow)                     -0.16 ns     -0.88 ns
Final hold (flow, fast)          +0.026 ns    +0.051 ns
Load buffers, ECO 1 / ECO 2      n/a          131 / 13
Antenna nets after ECO 2         24           56
================================ ============ ============ ============

Every round's worst path is the 32-bit add into ``u_core.u_obs.p_raw``
(``d1`` plus the SRAM's code field), about 38 cells deep behind a flop that
drives the multiplier's inputs as well. r8's placement put it 0.7 ns worse
than r6's, and two ECO rounds cannot make up the difference. The fix belongs
in the RTL: ``d1`` is loaded when a result is popped and stays for the
whole sequence, so the add can be split over two steps.

Signoff
-------

``signoff run signoff/havre_gbb.toml -j 6`` ran whole on r8 (out folder
build/signoff/top-r8 of the run's build). Against run top-r7 on r7's
database:

================================ ======================== ========================
Check                            top-r7                   top-r8
================================ ======================== ========================
slack, func slow setup           -8.76 ns (scan inputs),  -1.125 ns, 14 endpoints,
                                 -0.317 ns on clk_core    all the ``p_raw`` add
slack, other modes and corners   func typ and fast fail   pass
                                 on the scan inputs
crossings                        581 unlisted             pass
structure                        2 unlisted latches       pass
electrical (slow)                103 slew, 70 capacitance 14 slew, 10 capacitance
clocks                           clock slew 467 ps (4),   clock slew 413 ps (9)
                                 port skew 1.35 ns shift
grid                             VDD and VSS not fed      VDD and VSS fed; the pad
                                                          ring's abutment nets not
routing                          30 nets above Metal5     2 shorts between the pad
                                                          ring's abutment nets and
                                                          VDD / VSS at the straps
antenna                          24 nets                  56 nets
ir                               no feed points           pass, fed at the 16 pads
lvs                              one wire on the          two wires on the
                                 partition's inner Metal3 partition's inner Metal2
                                                          and Metal3; VDD and VSS
                                                          short to the abutment
                                                          nets
================================ ======================== ========================

The pad ring's rails belong to nets of their own (``*_RING``) that
``connect_by_abutment`` made in the corners and fillers, while each pad's
supply pins are on VDD, VSS, IOVDD or IOVSS. The metal is one piece, so a
strap that lands on a rail shorts the two names, and the abutment nets have
no feed point. They must become the supply nets themselves.

Other runs on r8
----------------

- Mutants with the gated RTL (run top-r8-mut, ``--only lock,design,mutants``):
  27 of 30 (90%), control 16 of 20.
- ``make flat-timing`` on both levels' final netlists and SPEFs: func slow
  setup -0.883 ns on the same add, func fast +0.916 ns, shift +1.349 ns
  (slow) and +5.256 ns (fast), hold at least +0.028 ns. The scan-input
  paths of r7 are gone.
- The scan shift simulation passes on the final netlists: 8 chains, 11,198
  flops, alternating and random patterns.
- ``make em-top EM_TOP_RUN=build/signoff/top-r8``: worst 0.85 of the limit
  (VDD Via1), none over, and 241 segments not resolved (TopVia1 near the
  core ring's west edge among them), so the check fails until those are
  placed.

The RTL comparison fails as in r7 (472 RTL and 407 netlist registers without
a partner). When this record was written, top-r8's DRC had not finished.
