Trial runs t1 to t5: the die's clock trees planned
===================================================

The five trials rebuilt the die's clock-tree stage, and t3 and t5 their
global route, with 3 threads in a build folder of their own. Synthesis,
floorplan, scan, grid and placement came from the same commit as release
run r20, and the partition is r20's. Each trial kept its logs and its
clock-tree database; t3 is commit a6ad8c6 and t5 commit 5166dd6. Release run r20 is the
reference, read from its own databases and logs.

Cause
-----

In r20 the core tree left the clock mux at 1.61 ns and reached a register
through 17 ``sg13g2_buf_16`` levels at 3.87 ns, 8 of them repeaters at the
builder's 100 um spacing. The builder hangs each clock gate from its macro
tree and builds the gated subtree below it, so the fit's gate saw its clock
at 2.40 ns and its 2,170 sinks at 4.36 ns. ``report_clock_skew`` gave
1.85 ns of setup skew from ``u_core.u_obs.result_write[1]_reg`` to the
observable unit's gate, and r20's worst path at global route, inside the
fit, lost 0.57 ns between launch and capture clocks.

Fix
---

flow/cts.tcl now places a buffer every 300 um at the top, builds one
register tree for all sinks of ``clk_core`` with the gated sinks moved onto
the gate's clock net, and then gives every gated leaf its own copy of the
gate, with its enable nets buffered by a tree of ``sg13g2_buf_8``. The
partition's clock pin moves to the macro tree's root buffer. Run t1 had
the copies with at most 4 sinks each and no distance limit, and one copy
drove a lockup latch and two flops 922 um away with 1.57 ns of slew. Run t2
added the distance limit and the partition pin, and its enable nets were
left to ``repair_design``, which strung ``sg13g2_buf_1`` and ``buf_2`` cells
on them:

.. code-block:: text

   fanout28265/X (sg13g2_buf_2)   0.56   8.99
   fanout28255/X (sg13g2_buf_1)   0.50   9.49
   ...
   u_core.u_fit.u_icg.u_cell_clone_67/GATE       10.62 arrival
                                  0.07   slack (MET)

Run t3 builds those trees in the flow, and the same path has +1.50 ns after
repair. Its tree stopped at 8 top buffers, which the enable's own
``sg13g2_nand2_1`` drove across the fit unit, so before repair the copies'
enables read -3.15 ns on 546 endpoints (TNS -1,520.8 ns). Run t4 ended the
tree in one buffer (TNS -39.85 ns before repair), and its top levels of
``sg13g2_buf_8`` then took 0.61 and 0.50 ns into 0.59 and 0.41 pF. Run t5
puts ``sg13g2_buf_16`` on the levels above the last and the top buffer
beside the enable's gate: 1.27 ns from that gate to a copy, and +1.57 ns of
slack on the worst enable path after the clock-tree stage with the
partition's hand-off views. The clock trees of t3, t4 and t5 agree within
1 ps, and t3's clock-tree database was built again byte for byte from the
commit that followed it.

Figures
-------

Latency at the slow corner on placement estimates, with the partition's
hand-off views, from ``make clock-trees`` on each clock-tree database.
Timing is the flow's own, from cts.log and grt.log.

=================================== ================== ================== ==================
Figure                              r20                t3                 t5
=================================== ================== ================== ==================
``clk_core`` ungated, mean latency  3.869 ns           3.151 ns           3.151 ns
Levels below the mux, ungated       18                 10                 10
Fit's gated sinks, mean latency     4.362 ns           3.368 ns           3.368 ns
Paid by the fit's enable            1.959 ns           0.248 ns           0.248 ns
Paid by the obs enable              1.047 ns           0.196 ns           0.196 ns
``clk_core`` spread, every sink     1.171 ns           0.479 ns           0.479 ns
Partition clock pin                 2.509 ns           1.956 ns           1.956 ns
Clock gates at the top              2                  636                636
Enable tree buffers                 0                  201                205
``clk_core`` WNS after clock trees  -0.49 ns           0.00 ns            0.00 ns
Hold after clock trees, slow / fast +0.095 / +0.048 ns +0.128 / +0.044 ns +0.128 / +0.044 ns
Hold buffers at clock trees         1,028              871                871
``clk_core`` WNS at global route    -2.651 ns          -2.584 ns          -2.573 ns
TNS at global route, all groups     -131.387 ns        -100.470 ns        -100.786 ns
Hold at global route, slow / fast   -0.479 / -0.110 ns +0.100 / -0.035 ns +0.093 / -0.038 ns
Global route overflow               0                  0                  0
Global route wire length            4,864,384 um       4,917,088 um       4,917,160 um
Design area after global route      2,515,450 um2      2,518,558 um2      2,519,293 um2
Worst clock-pin slew at typical     143 ps             141 ps             141 ps
=================================== ================== ================== ==================

The worst path at global route is still r20's in t3 and t5, from
``u_core.u_fit.u_acc.read_tap[0]_reg`` to ``u_core.u_fit.acc_shape_en_reg``.
Its clocks now arrive at 3.46 and 3.16 ns, and clock reconvergence
pessimism takes back the whole 0.30 ns between them, against 0.17 ns lost in
r20. The path is 10.2 ns of logic in an 8.33 ns period, which only the
pipelined RTL can fix.

Sign-off
--------

``signoff run --only equiv`` on a copy of signoff/havre_gbb.toml that reads
t3's global-route database in place of the final one passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 44 s
           note: compared only with scan_en = 0, test_mode = 0

So the synthesized netlist, with its two gates, and the netlist with 636
copies and their enable trees are proved equal register by register. On the
same database ``--only structure,crossings`` passed (7 of 7 and 14 of 14
items), and ``signoff run --early`` passed lock, sdc, constrained and
exceptions. On t5's global-route database equiv, structure and crossings
passed again (6 of 6, 7 of 7, 14 of 14).

On placement estimates the same global-route databases tell the clocks
apart from the wires. There r20's worst ``clk_core`` endpoints are the
observable unit's multiplicand registers, fed from ``u_core.smst_wdata[7]_reg``
on the ungated tree (-0.530 ns, 14 of the 40 worst endpoints below 0), the
path that r19 missed at sign-off behind a hold cell. In t3 that path has
left the 40 worst, and the worst is ``u_core.u_loop.ef[1]_reg`` to
``u_core.u_loop.ef[45]_reg`` at -0.023 ns (3 below 0). The fit path's
endpoint, ``u_core.u_fit.acc_shape_en_reg``, reads -0.036 ns in r20 and more
than +0.10 ns in t3, so its -2.6 ns at global route comes from the global
router's estimate of its nets rather than from the clocks.

Partition paths
---------------

The flow times the partition by its placed views, whose clock pin carries
2 pF and no tree. With its hand-off views on the clock-tree databases
(placement estimates, slow corner for setup, fast for hold), the paths
across the partition's pins read:

============================================ ============ ============
Paths through the partition's pins            r20          t3
============================================ ============ ============
Setup, worst (endpoints below 0)              -0.203 (9)   -0.344 (16)
Hold into the partition, worst (below 0)      -0.214 (2)   +0.123 (0)
============================================ ============ ============

The partition's flops see the clock about 0.33 ns after the top's ungated
leaves in t3, against 0.17 ns in r20, so its outputs lose and its inputs
gain that much. The ECO rounds, which read the hand-off views, repair such
setup paths.

Not run
-------

Detailed routing, the ECO rounds and the other signoff checks were not run
on these trees, and the early run saw t3's database only. LVS and the clock checks have not seen the gate copies, and
the release run will give those figures.
