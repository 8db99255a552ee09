Run r23: a release run of main after release 1.1, which the die failed
======================================================================

Run r23 was the release run meant for release 1.2. A fresh clone of commit
183c0b1 ran ``make signoff`` once, into an empty build folder, with an empty
pending list. It started at 21:32 UTC. Thread counts were pinned as in r18 to
r22: the flows of the partition at 6 and of the die at 8, the whole runs at 6
(partition), 8 (die) and 4 (the die's extra rules).

Results:

* corr-r23 ended ``SIGNOFF PASS gbb_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record``.
* top-r23 ended ``SIGNOFF FAIL havre_gbb (not signed off): 28 passed; failed: antenna, slack; not applicable: frozen, rebuilt, faults, record``.
* top-r23-extra, the kit's extra rules on the same GDS (``--only drc``,
  ``-j 4``), passed drc: 863 KLayout rules with density, 0 markers, 9,340 s.
* make/signoff.sh printed ``make signoff: feed points unchanged`` and
  ``make signoff: flat-timing FAIL``, and ended ``make signoff: gbb_corr
  PASS, havre_gbb FAIL, extra rules PASS, own scripts 9 passed 1 failed,
  15711 s``.

So r23 is not a release: the die fails ``slack`` and ``antenna``. Release 1.1
(commit 109956b, run r22) stays the signed-off release. Both causes are in
the flow, and commit ced29bd changes it (see "Causes and changes" below);
trial run t14 judges that change on r23's databases (Havre-GBB runs).

The flow, stage by stage, against release 1.1
---------------------------------------------

"Before" is release 1.1's run r22, "after" run r23, both at 8 threads and
both from an empty folder. Slack is at the slow corner with signoff's
derates and uncertainty, in the flow's own sessions (both corners loaded).

============================== ============================ ============================
Stage                          r22 (release 1.1, 109956b)   r23 (183c0b1)
============================== ============================ ============================
Placement, ``clk_core``        -0.12 ns (stage line -4.125  -0.10 ns (stage line -0.099
                               ns from ``clk_out``)         ns; ``clk_out`` left out)
Clock trees                    -4.542 ns, hold +0.095 /     +0.537 ns, hold +0.061 /
                               +0.048 ns                    +0.047 ns
Global route, after repair     -2.651 ns (TNS -131.4 ns)    -0.025 ns (TNS -0.025 ns),
                                                            hold +0.024 / -0.056 ns
Detailed route                 3,639,404 um, 0 violations   3,994,998 um, 0 violations,
                                                            9 antenna nets repaired
ECO round 1 (from)             -2.294 ns, hold -0.565 /     +0.215 ns, hold +0.068 /
                               -0.150 ns; 2,502 nets        -0.061 ns; 1,060 nets, 91
                                                            hold buffers, one clock
                                                            buffer; 1 antenna net left
ECO round 2 (from)             -1.327 ns, hold +0.022 /     +0.334 ns, hold +0.004 /
                               +0.047 ns; 372 nets          +0.038 ns; 33 nets, 5 hold
                                                            buffers; 1 antenna net left
eco3, scripted resize          31 cells, ``hold29455``      nothing to resize
                               shortened; 82 nets
eco4, scripted resize          ``hold29478`` removed        nothing to resize
Final stage                    +0.084 ns, hold +0.099 /     +0.334 ns, hold +0.104 /
                               +0.012 ns                    +0.040 ns
Clock pins at typical          6,749, worst 119.9 ps        7,567, worst 116.6 ps (the
                                                            partition's clock pin)
Start to the feed points       9,551 s                      6,353 s
============================== ============================ ============================

ECO stages that acted: four in r22, two in r23 (eco3 and eco4 found nothing
to resize). The flow's final figures miss the aim of +0.05 ns of hold by
0.010 ns (see "Open").

Clock trees (``make clock-trees`` on each run's clock-tree database, slow
corner, from the clock port):

=============================== ============================== ==============================
Tree                            r22: sinks, mean, skew, levels r23: sinks, mean, skew, levels
=============================== ============================== ==============================
``clk_core``                    5,867, 4.027, 1.171 ns, 20     5,991, 3.268, 0.422 ns, 11
``clk_core`` behind the fit     2,170, 4.362, 0.259 ns, 20     2,288, 3.397, 0.283 ns, 11
gate
``clk_core`` behind the         341, 3.448, 0.157 ns, 12       344, 3.378, 0.233 ns, 11
observable unit's gate
``clk_if``                      392, 2.406, 0.272 ns, 9        392, 2.172, 0.356 ns, 6
``clk_ring``                    484, 2.528, 0.094 ns, 10       484, 2.135, 0.367 ns, 6
Enable of the fit gate pays     1.959 ns (one gate)            0.239 ns (567 copies)
=============================== ============================== ==============================

The flow's per-mode timing of the final database (``make mode-timing``,
one mode and corner a session, as signoff times them):

=================== ========================= ==========================
Mode, corner        r22 (setup / hold, ns)    r23 (setup / hold, ns)
=================== ========================= ==========================
func slow           +0.084 / +0.250           -0.641 / +0.128
func typical        +0.710 / +0.119           +0.081 / +0.103
func fast           +0.802 / +0.012           +0.458 / +0.040
shift slow          +0.359 / +0.099           +0.417 / +0.104
shift typical       +3.413 / +0.119           +3.309 / +0.103
shift fast          +5.171 / +0.012           +4.969 / +0.040
=================== ========================= ==========================

Whole runs
----------

corr-r23 passed 28 checks with release 1.1's figures: setup +0.2185 ns,
hold +0.0687 ns, 11.89 mW. The partition's RTL did not change after release
1.1.

top-r23:

=============== ======= ===================================================
Check           Result  Figure or line (r22 in brackets)
=============== ======= ===================================================
slack           fail    ``output_setup/func/slow_1p08V_125C: -0.64082 ns
                        (at least 0), u_core.record_data[0]_reg/Q to
                        out_data[0]; 6 of 11 endpoints miss, by 2.687 ns
                        in all`` (r22: +0.504 ns at ``out_data[2]``).
                        Every other item passes: register setup at func
                        slow +0.334 ns, func typical +0.081 ns (again
                        ``out_data[0]``), hold at func fast +0.03998 ns at
                        ``u_core.u_smst.u_macro/A_DIN[36]`` (r22 +0.084 /
                        +0.012 ns); shift setup +0.417 ns, hold +0.104 /
                        +0.040 ns (slow / fast)
antenna         fail    ``1 nets break an antenna rule:
                        clknet_leaf_5_u_core.clk_ring on Metal2 at
                        u_core.u_ring.framing_count[4]_reg/CLK (ratio
                        908.56, at most 200.00)``
drc             pass    0 markers
lvs             pass    28 of 28, with the 693 clock-gate copies
clocks          pass    port skew at worst 0.518 ns against 1.2 (0.312),
                        clock slew at worst 115.27 ps (109.07)
electrical      pass    19 of 19
ir              pass    0.372% (0.353%)
gatesim         pass    the workload run on the final netlist from four
                        start states prints ``FIGURE
                        l1_read_latency_cycles 7``, ``FIGURE
                        l5_read_latency_cycles 7``, ``FIGURE
                        fit_window_cycles 2322``, ``FIGURE
                        record_window_cycles 2434`` and ``FIGURE
                        block_cycles 4303``, each with ``281092 checks, 0
                        failed``; the RTL bench prints the same (r22: 7, 7,
                        2199, 2310, 4303)
power           pass    70.78 mW at the typical corner, the workload
                        (60.73 mW)
mutants         pass    28 of 30, control 19 of 20 (the same)
coverage        pass    99.5% of lines, 99.3% of branches (the same)
=============== ======= ===================================================

Size: 69,424 standard cells in the final database (67,776), 1,090,404 um2
of cell area (1,043,821 um2, +4.5%), 57.7% utilization (56.7%), 3,999,428 um
of wire (3,645,256 um, +9.7%), 94,720 cells after synthesis (92,327) with
6,853 registers at the top (6,729).

Own scripts
-----------

* The die's flow checks and both floorplan checks pass.
* The scan shift simulation passes through all 8 chains of the die (9,529
  flops, chains of 1,191 and 1,192) and the partition's 3 chains.
* The four-state run passes.
* Flat timing fails at func slow: setup -0.641 ns (TNS -2.687 ns), the
  same path as signoff's. The other figures: func fast setup +0.458 ns,
  hold +0.128 / +0.040 ns; shift setup +0.417 / +4.969 ns, hold +0.104 /
  +0.040 ns (slow / fast).
* The capture cycle passes: setup +0.417 / +4.969 ns, hold +0.104 /
  +0.040 ns.
* Electromigration passes: the partition at 0.573 of the limit, the die at
  0.960 (VDD Via1; r22 0.828), 0 of 789,213 segments over.
* ``make handoff`` wrote 24 views and flow/check_handoff.py passed: the
  die's clock-to-output from 2.291 ns (fast) to 5.523 ns (slow). These views
  are not a release's.

r23's ``--record`` rewrote runs/signoff.csv in its checkout; that file is
not committed, so runs/signoff.csv keeps release 1.1's figures.

Causes and changes
------------------

Output setup. Main after release 1.1 left the checks of ``out_data`` and
``out_valid`` against the forwarded clock out of the flow's own sessions
(placement, clock trees, global route, the ECO rounds and the final
report), since with both corners loaded the generated clock ``clk_out``
takes its latency from the other corner and repair chased a -4.1 ns error.
With nothing in their place those paths went untimed. Placement left
``_115999_`` (``sg13g2_mux2_1``, the output mux of ``out_data[0]``) at
(2873.8, 990.4), 590 um from its pad at y = 404, and no stage buffered the
net: at func slow the mux took 0.900 ns and the pad 5.064 ns (4.481 ns in
r22, where placement had put a ``sg13g2_buf_8`` ahead of the pad while
chasing the ideal-clock figure). Signoff read -0.641 ns at
``u_core.record_data[0]_reg/Q`` to ``out_data[0]``, with 6 of 11 endpoints
under zero. Commit ced29bd times those ports in the flow's sessions
against ``clk_core`` at the toggle flop's clock pin (``-reference_pin``),
whose latency these sessions compute per corner, with the rest of the
forwarded clock's path taken out of the output delay (7.0 - 4.934 ns); on
r23's final database that reads -0.591 ns at ``out_data[0]`` and -0.512 ns
at ``out_data[7]`` where signoff read -0.641 and -0.512 ns (flow/forwarded_clock.tcl).

Antenna. The first ECO round put a clock buffer on
``clknet_leaf_5_u_core.clk_ring`` (``stitch_lockup_7_1/GATE_N`` at 247.2 ps
at typical), routed 1,060 nets again, found 6 antenna nets, inserted 12
diodes and routed once more, which left one net, and the round ended there
without an error. The second round left the same net, and signoff failed
``antenna`` on it: Metal2 ratio 908.56 (at most 200) at
``u_core.u_ring.framing_count[4]_reg/CLK``. Commit ced29bd repeats the repair
up to three times in detailed routing and in each ECO round, and a stage with
a violation left now stops with an error (flow/antenna_repair.tcl).

Trial run t14: the changes on r23's databases
---------------------------------------------

Trial run t14 built commit ced29bd in a copy of r23's folder at r23's
thread counts, with ``make -j2 gds-top``. The content stamps kept r23's
synthesis, floorplan, scan and grid; the partition's placement and clock
trees ran again with the same result (flow/forwarded_clock.tcl is read there
and does nothing at the partition), its routing ran again under the new
antenna repair (1 violation after the ECO round's first routing, 0 after
one repair; stream unchanged), and the die ran from placement to its GDS.

============================== ============================ ============================
Stage (die)                    r23 (183c0b1)                t14 (ced29bd)
============================== ============================ ============================
Placement, ``clk_core``        -0.10 ns                     -0.09 ns; ``out_data`` timed
                                                            by the new constraint, worst
                                                            +0.14 ns (``out_data[4]``),
                                                            a ``sg13g2_buf_4`` ahead of
                                                            ``out_data[0]``'s pad
Clock trees                    +0.537 ns, hold +0.061 /     +0.578 ns, hold +0.064 /
                               +0.047 ns                    +0.042 ns
Global route, after repair     -0.025 ns, hold +0.024 /     +0.024 ns, hold -0.390 /
                               -0.056 ns                    -0.046 ns (the first: shift
                                                            hold from ``ring_latch`` to
                                                            ``u_core.u_ring.bit_count[8]_reg``)
Detailed route                 3,994,998 um                 3,969,769 um, 0 antenna
                                                            violations after one repair
ECO round 1 (from)             +0.215 ns, hold +0.068 /     -0.245 ns at
                               -0.061 ns; 1,060 nets        ``u_core.smst_wdata[55]_reg/D``,
                                                            hold -0.206 / -0.021 ns; 903
                                                            nets, 22 hold buffers; 7
                                                            antenna nets, 0 after one
                                                            repair
ECO round 2 (from)             +0.334 ns, hold +0.004 /     +0.049 ns, hold +0.121 /
                               +0.038 ns; 33 nets           +0.063 ns; 71 nets, 3 hold
                                                            buffers; 4 antenna nets, 0
                                                            after one repair
eco3, eco4                     nothing to resize            nothing to resize (from
                                                            +0.115 / +0.120 / +0.075 ns)
Final stage                    +0.334 ns, hold +0.104 /     +0.115 ns, hold +0.120 /
                               +0.040 ns                    +0.075 ns; worst clock pin at
                                                            typical 141.3 ps
                                                            (``u_core.u_fit.u_icg.u_cell_clone_432/CLK``)
============================== ============================ ============================

The flow's per-mode timing of t14's final database (``make mode-timing``):

=================== ========================= ==========================
Mode, corner        r23 (setup / hold, ns)    t14 (setup / hold, ns)
=================== ========================= ==========================
func slow           -0.641 / +0.128           +0.326 / +0.204
func typical        +0.081 / +0.103           +0.835 / +0.130
func fast           +0.458 / +0.040           +0.871 / +0.075
shift slow          +0.417 / +0.104           +0.115 / +0.120
shift typical       +3.309 / +0.103           +3.148 / +0.130
shift fast          +4.969 / +0.040           +4.874 / +0.075
=================== ========================= ==========================

runs/havre_gbb_routed_t14.png is t14's final GDS, drawn by
flow/gds_picture.py.

``make clock-trees`` on t14's clock-tree database: ``clk_core`` mean 3.267
ns, skew 0.449 ns, 11 levels (r23: 3.268, 0.422, 11); the fit gate's 564
copies pay 0.241 ns (r23: 567 copies, 0.239 ns); ``clk_if`` 2.164 / 0.389
ns, ``clk_ring`` 2.112 / 0.298 ns.

At func slow the output ports read +0.687 ns (``u_core.record_data[0]_reg``
to ``out_data[0]``) against r23's -0.641 ns; the worst register path is
``u_core.smst_wdata[55]_reg/D`` at +0.326 ns.

signoff on t14's final database and GDS, four checks only (``signoff run
signoff/havre_gbb.toml --only slack,antenna,clocks,electrical -j 8``, in a
folder of its own, top-t14) ended ``SIGNOFF PARTIAL havre_gbb (not signed off): 4
passed``: slack 39 of 39 (setup +0.325634 ns at func slow, +0.114532 ns at
shift slow; hold +0.074924 ns at func fast; output setup +0.68723 ns,
``u_core.record_data[1]_reg/Q`` to ``out_data[1]``), antenna 1 of 1,
electrical 19 of 19, clocks 16 of 16 (port skew 0.478 ns, clock slew at
worst 112.14 ps). drc, LVS, gate-level simulation, power, IR and the rest
were not run on t14.

Against the aims of the work after release 1.1 (slow corner, with OCV and
uncertainty), t14 reads: placement and clock trees on ``clk_core`` -0.09
and +0.578 ns (aim -0.42 ns), met; global route +0.024 ns (aim -0.1 ns),
met; detailed routing starting at -0.245 ns (aim -0.15 ns), missed; two ECO
stages that act (aim two at most), met; final whole-run figures +0.115 ns of
setup and +0.075 ns of hold (aims +0.10 and +0.05 ns), met on signoff's
slack check alone.

Open
----

* Release 1.2 needs a release run of a commit that holds ced29bd: one
  ``make signoff`` from an empty folder. t14 is a trial in a copy of r23's
  folder, and signoff's whole run has not seen its GDS.
* Detailed routing starts at -0.245 ns in t14 (``u_core.smst_wdata[55]_reg/D``,
  on the first ECO round's extraction), against the aim of -0.15 ns and
  r23's +0.215 ns; global route had read +0.024 ns there.
* Hold at the fast corner in r23: the flow's final figure is +0.040 ns at
  ``u_core.u_smst.u_macro/A_DIN[36]``. The second round's hold repair read
  that endpoint fixed (+0.107 ns) on the placement estimate of the net that
  its edit touched (``u_core.smst_wdata[36]``, 0.120 pF estimated against
  0.090 pF extracted), and after routing it read +0.040 ns again. t14 ends
  at +0.075 ns, but the round's reliance on estimates for the nets it
  touches remains.
* The clock pin of ``stitch_lockup_7_1`` (``GATE_N``, the lockup latch at
  the end of a ring-clock chain segment) comes out of the clock-tree stage
  over signoff's 150 ps at typical (247.2 ps in r23, 309.6 ps in t14), and
  each first ECO round adds a clock buffer for it; in r23 that net's new
  wires broke the antenna rule.
* Power rose from 60.73 mW (top-r22) to 70.78 mW (top-r23), and the die's
  electromigration figure from 0.828 to 0.960 of the limit (VDD Via1).
  The changes since release 1.1 add 124 registers at the top (6,853
  against 6,729), 693 clock-gate copies and their enable trees; which part
  of the rise each takes is not measured.
* t14's worst clock pin at typical is 141.3 ps against 150
  (``u_core.u_fit.u_icg.u_cell_clone_432/CLK``).
