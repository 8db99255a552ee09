Runs r9 and r10: the split add, the ring's supply names, and SMST facing up
===========================================================================

Both runs rebuilt ``havre_gbb`` from synthesis on the partition of run r7,
with 12 threads (r9) and 8 threads (r10). They share the RTL and flow of
commits 674c9f6 to b9ac79f and the pad strap change of the next commit,
which run top-r8 called for:

- ``gbb_obs`` adds ``d1`` into ``p_raw`` over two steps, the low half with
  its carry in ``STEP_RAW`` and the high half in ``STEP_PREDICT``,
- synthesis turns register arrays into flops before ``synth`` and keeps the
  RTL's state encoding (``-nofsm``), so that registers keep the RTL's names,
- the pad ring's abutment nets take the names VDD, VSS, IOVDD and IOVSS,
- the partition's 1 um edge band is closed to top wires on Metal1 to Metal4
  except for a window over each pin (607 windows),
- each lockup latch enable moves to the leaf net of its launching flop
  after the tree is built (2 latches),
- each SRAM data output gets a ``sg13g2_buf_4`` at its pin at placement.

r10 differs from r9 in one line of the floorplan: SMST is placed MX, with
its pins up, in the channel under OFIFO.

Why r10
-------

In r9 the add was still the worst path, and worse than before:

::

   3    0.25    2.45    9.28 ^ _162941_/Y (sg13g2_a21oi_1)
   3    0.22    2.09   14.03 ^ _163001_/Y (sg13g2_a21oi_1)
                         -4.73   slack (VIOLATED)      (route.odb, route.spef)

A 250 fF load on a net whose pins lie 185 um apart. SMST faced down into
the fit channel while the observable unit also writes OFIFO in the channel
above SMST, so the placer put part of the unit on each side of the SRAM,
and the adder's nets went round its west end. The first ECO round made up
the difference in r9 (+0.032 ns before the second round), but the SRAM sits
between the two halves of one unit. SMST is read and written only by the
observable unit, so r10 turns it to face the channel under OFIFO.

The pdngen ring join changed too. With the rails on VDD and VSS,
``-connect_to_pads`` now joins two VSS pads itself, and the final stage
stopped at ``pad_straps: no via fits at u_pad_vss_n0``. The strap script
now skips a pad that the grid already reaches: 14 pads get straps and 2 are
joined by the grid.

Flow figures
------------

================================ ============ ============ ============
Figure (slow corner)             r8           r9           r10
================================ ============ ============ ============
Placed ``clk_core`` WNS          -0.34 ns     -0.12 ns     -0.08 ns
Global route (all groups)        -3.13 ns     -3.05 ns     -1.67 ns
Before ECO 1 (extracted)         -2.77 ns     -4.73 ns     -1.89 ns
Before ECO 2 (extracted)         -1.07 ns     +0.03 ns     -0.09 ns
Final ``clk_core`` (flow)        -0.88 ns     -0.12 ns     +0.14 ns
Final hold slow / fast (flow)    +0.107 /     +0.058 /     +0.108 /
                                 +0.051 ns    +0.032 ns    +0.039 ns
Global route overflow            0            0            0
Antenna nets after ECO 2         56           0            0
Wire after ECO 2                 n/a          n/a          4,389,348 um
================================ ============ ============ ============

The final stage's worst figure (-4.48 ns in r10) is ``out_data`` against
``clk_out``, whose latency mixes the two corners in the flow's two-corner
session; signoff times it one corner at a time. r9's GDS was streamed,
sealed and filled but not run through signoff, since r10 was better in
every figure above.

Other runs on r10
-----------------

- ``make flat-timing`` on both levels' final netlists and SPEFs: func slow
  setup +0.136 ns and hold +0.108 ns, func fast setup +0.761 ns and hold
  +0.028 ns.
- The chains are unchanged: 8 chains of 1,399 to 1,400 flops against 1,200.

Signoff
-------

``signoff run signoff/havre_gbb.toml -j 6`` on r10 (out folder
build/signoff/top-r10 of r10's build). Its feed points had no entries for
IOVDD and IOVSS. A grid-only run with those entries added, top-r10-grid,
passes.

================================ ======================== ========================
Check                            top-r8                   top-r10
================================ ======================== ========================
slack, func slow setup           -1.125 ns, 14 endpoints  -0.003 ns, 1 endpoint
                                                          (``u_fit.ctx_state[3]``
                                                          to ``fitst_wdata[58]``)
electrical (slow)                14 slew, 10 capacitance  14 slew, capacitance
                                                          passes
clocks                           413 ps at a lockup latch 217 ps at 3 ``clk_ring``
                                                          pins in ``gbb_ring``
grid                             ring nets unfed          IOVDD and IOVSS unfed;
                                                          passes with their feed
                                                          points (top-r10-grid)
routing                          2 shorts                 passes
antenna                          56 nets                  passes
rtl                              2,385 registers differ,  757 differ, 50 and 14
                                 472 and 407 unpaired     unpaired
lvs                              2 top wires on the       passes, the partition
                                 partition's inner metal, from corr-r7c
                                 supply shorts
================================ ======================== ========================

Lock, design, size, structure, crossings, equivalence, placement,
parasitics, corners, bench, coverage, constraints, exceptions, sdc and
macros pass. The remaining checks, DRC among them, had not finished when
this record was written.

The slack and slew misses are on nets that the second ECO round changed
after its extraction, so the next fix is a third round on a fresh
extraction. The register comparison now fails mostly on the fit unit's
accumulator sums and the output unit's hold words. These sit behind a few
registers whose bits synthesis still trims or re-encodes.
