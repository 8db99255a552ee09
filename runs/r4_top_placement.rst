Run r4: the top placed timing-driven, with its chains stitched
==============================================================

Run r4 placed ``havre_gbb`` with the flow of commit 2f24aec on 8 threads,
against the partition's placed views. It is the run that meets the placed
setup target at the top.

Causes and fixes
----------------

Timing-driven global placement now runs at the top. The assertion in
OpenSTA that stopped it in r2 did not come back once the synthesis buffers
were removed before placement (``remove_buffers``), as the stock flow does.
Placement took 768 s.

Stitching comes right after global placement. Its first try stopped
because the out_data buffers on which the chains end had been removed
with the other synthesis buffers. The floorplan now keeps those buffers and
sets their output nets dont_touch, so the chain ends keep their names.

The flow SDC leaves ``test_mode`` and ``scan_en`` free, so a path from one
functional clock into the scan input of a flop on another clock, or out
through the scan output bus, was timed as if it ran. These cannot run in
either mode, and the flow SDC now declares them false (the sign-off SDCs
hold the test pins by case analysis and need no such line). Before that
change the worst paths were of this kind:

.. code-block:: text

   Startpoint: stitch_lockup_7_1 (negative level-sensitive latch clocked by clk_ring)
   Endpoint: u_core.sb5_wdata[30]_reg (rising edge-triggered flip-flop clocked by clk_if)
             -7.89   slack (VIOLATED)

With those paths gone, ``repair_timing`` strung 50 ``rebuffer`` cells in
series on one fit accumulator path and ended at -1.56 ns on it:

.. code-block:: text

   0.16    2.72 ^ rebuffer36571/X (sg13g2_buf_1)
   ...
   0.11    8.62 ^ rebuffer36370/X (sg13g2_buf_1)
          -1.56   slack (VIOLATED)

The flow now removes such chains after the first repair and repairs again
without new buffers. On the same database that took ``clk_core`` to
-0.13 ns.

Figures
-------

=========================== ============== ============== ==============
Group (slow corner)         before fixes   after fixes    target
=========================== ============== ============== ==============
``clk_core``                -0.11 ns       -0.08 ns       -0.42 ns
``clk_out``                 -6.55 ns       -4.32 ns       see below
clk_if and clk_ring         -7.89 ns       +7.48 ns       0
set_max_delay group         -5.23 ns       +0.11 ns       0
Hold slow / fast            -0.66 / -0.27  -0.65 / -0.27  after the tree
=========================== ============== ============== ==============

``clk_out`` is judged here with an ideal clock at its pad, so the output
pad's 4.5 ns does not cancel between data and clock. It needs the built
tree, and even then the flow loads both corners in one session, which mixes
them in a generated clock's latency; sign-off judges it one corner at a time.

The chains hold 1,399 or 1,400 flops each (chain 7 has two lockup latches),
against the architecture's limit of 1,200. The design has 11,198 flops, and
8 chains of 1,200 hold 9,600, so the limit cannot be met by stitching; it
needs 1,600 fewer flops.

In the same run the partition's ports got buffers after placement. They
stood in a dense column along the east pin edge, and global routing failed
there with GRT-0116 (total overflow 583, 362 of it on Metal3). The ports are
now buffered before global placement, after which the partition's global
route converged (WNS -0.142 ns at global route).

Clock tree
----------

The first tree at the top put the SRAM clock pins on a macro tree of their
own, clocked about 1.7 ns before the registers at the slow corner. Hold
repair then put up to 20 delay cells in front of every SRAM input, and setup
into CTX failed by 1.69 ns:

.. code-block:: text

   0.41    4.90 v u_core.ctx_en_reg/Q (sg13g2_sdfrbpq_1)
   0.72    5.63 v hold39581/X (sg13g2_dlygate4sd3_1)
   ...
   0.00   17.91 v u_core.u_ctx.u_macro/A_REN (RM_IHPSG13_1P_256x64_c2_bm_bist)
          -1.69   slack (VIOLATED)

The clock tree stage now gives each of the 12 SRAM clock pins a buffer
beside the nearest register-tree leaf of its clock, fed from that leaf's
input. The worst hold before repair went from -4.82 ns to -1.90 ns at the
fast corner.

Global routing
--------------

Global routing of the clock-tree database ran through its 50 congestion
iterations, dropped the non-default rule of a clock net (GRT-0273) and
started again, and was stopped after 65 minutes. A short run of 10
iterations with congestion allowed (scratch session, same database) reported
1,140 congested cells, almost all of them vertical, in the band from
x = 1,000 to 2,250 um and y = 1,250 to 1,750 um:

============================== ==================
Region (250 um squares, um)    Vertical overflow
============================== ==================
x 1,250, y 1,250               319
x 2,000, y 1,500               279
x 1,500, y 1,250               224
x 1,750, y 1,250               167
x 1,000, y 1,250               134
============================== ==================

That band is the CTX strip (784.5 um wide, at x = 1,231 to 2,015 um under
the notch line) and the gap between it, OFIFO and the notch. The strips
block Metal1 to Metal4, and Metal5 runs horizontally, so every
north-south route between the north arm and the south bar must pass the
40 um channel west of CTX or the 78 um gap east of it, beside the notch
corner that the routes to the east pads already bend around. The next
floorplan moves CTX to the north arm's top edge, beside SB_L1 with its pins
down, so that no strip walls off the north arm; the context bus then takes
a station at CTX as planned.
