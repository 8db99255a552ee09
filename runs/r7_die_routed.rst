Run r7: the die routed, with the partition rebuilt on the same flow
===================================================================

Run r7 took ``havre_gbb`` from run r6's clock-tree database through global
and detailed routing, two ECO rounds, extraction and the sealed, filled GDS,
and rebuilt ``gbb_corr`` from its r5 clock-tree database on the same flow.
The flow is that of commits 765f71d to fbb041d. The partition ran on 6
threads. The die's global routing ran on 8 threads, its detailed routing on
10 and its ECO rounds on 12, so a rerun at the Makefile's 8 threads can
differ in detail.

Global routing
--------------

Repair at global route on the die never got going. With global-route
parasitics the resizer legalizes the whole placement after each batch of
edits. In r6 that was 40 minutes before setup repair started, and with one
legalization and a fresh route in place of the incremental mode it was
still seven legalizations in 17 minutes of ``repair_design`` without an end.
The die now routes without repair at this stage, and its repair moved to
the ECO rounds, which read parasitics extracted from the routed wires. The
partition keeps its repair at global route, where it takes a minute.

Before global routing the die now gets an antenna diode beside each input
of the partition (199) and beside each gate that a partition output drives
(429), because the partition's abstract has no antenna values. Global
routing converged with no overflow in 2 min 12 s over 5,667,084 um, and its
antenna repair went from 186 to 90, 2 and 0 violations once the chain-end
nets, which are dont_touch, could take a diode.

============================ ================== ==================
Figure (slow corner)         Clock tree         Global route
============================ ================== ==================
``clk_core`` WNS             -0.29 ns           -1.51 ns
TNS (all groups)             n/a                -237.4 ns
Hold (slow / fast)           +0.048 / +0.020 ns -1.032 / -1.004 ns
============================ ================== ==================

The global-route figures are the estimate from the routes; the worst path
was ``u_core.u_obs.d1[0]_reg`` to ``p_raw[31]``, where the launching flop
takes 1.05 ns to drive the multiplier and its leaf buffer arrives 0.7 ns
after the capturing flop's.

The forwarded clock
-------------------

With the slow and fast corners loaded together, the generated clock
``clk_out`` takes its insertion delay from the other corner. On r6's
clock-tree database ``out_data[1]`` read -4.50 ns of setup with both corners
loaded and +0.92 ns with the slow corner alone. Repair chased that error on
paths it cannot shorten, so the routing and ECO stages leave the
``clk_core`` to ``clk_out`` checks out (flow/forwarded_clock.tcl). The flow's
final figures below still show them, as about -4.4 ns; signoff times them one
corner at a time.

Detailed routing and ECO
------------------------

Detailed routing took 28 minutes and ended with 0 violations and 4,194,951
um of wire. 15 nets broke the antenna rule on the routed wires, and the
second pass after their diodes was clean.

The first ECO round stopped in the router's last check (DRT-0206, an open
on net ``_071353_``). Repair had swapped the pins of 6 cells and taken out
41 rebuffer cells in series, which moved pins between nets without moving
or resizing any cell, so those nets kept their old wires. An instance whose
pins changed nets now counts as touched, and the round then rerouted 2,133
nets cleanly. The first round's placement estimate for the edited nets read
-0.18 ns where extraction then gave -0.29 ns, so a second round repairs to a
margin of 0.3 ns.

============================== ================ ================ ===============
Figure (flow, extracted)       Before ECO 1     After ECO 1      After ECO 2
============================== ================ ================ ===============
``clk_core`` WNS (slow)        -1.81 ns         -0.29 ns         -0.16 ns
``clk_core`` TNS               -20.3 ns         -0.94 ns         see below
Hold (slow / fast)             -0.128 / -0.161  +0.031 / +0.023  +0.032 / +0.026
Nets routed again              n/a              2,133            1,075
============================== ================ ================ ===============

After the second round the worst ``clk_core`` paths are still the
multiplier in ``gbb_obs`` (``d1[0]`` to ``p_raw[31]``, -0.16 ns) and the
partition's epoch flag into the observable snapshot (-0.13 ns).

Flat timing
-----------

flow/flat_timing.tcl ran on the first ECO round's netlists, with both
levels' SPEFs, one mode and corner a session (``make flat-timing`` did not
exist yet, and the same script ran by hand). Every loaded net had
parasitics.

====== ====== ============== ============ ==========
Mode   Corner Setup WNS      Setup TNS    Hold WNS
====== ====== ============== ============ ==========
func   slow   -8.484 ns      -57.94 ns    +0.031 ns
func   slow   -0.295 ns      -1.09 ns     +0.031 ns
func   fast   +0.977 ns      0            +0.026 ns
shift  slow   +0.642 ns      0            +0.031 ns
shift  fast   +4.969 ns      0            +0.014 ns
====== ====== ============== ============ ==========

The first func row is before the SDC change below; its five worst paths run
from ``if_data`` through shift mode's hold cells into the scan data pin of
a ``clk_core`` flop (the chain heads of chains 0 to 2 in the partition and
of chains 5 and 6 at the top):

.. code-block:: text

   Startpoint: if_data[2] (input port clocked by clk_if)
   Endpoint: u_core.u_corr/u_lane.freq_multiple[45]_reg
      0.414   16.131 v u_core.u_corr/stitch_scan_in_2/X (sg13g2_buf_2)
      0.000   16.131 v u_core.u_corr/u_lane.freq_multiple[45]_reg/SCD (sg13g2_sdfrbpq_1)
      8.000    8.000   max_delay
     -8.484   slack (VIOLATED)

Case analysis holds ``scan_en`` at 0, but the timer still checks setup at
a scan data pin, and the path is a crossing from ``clk_if`` to ``clk_core``
under the 8 ns bound. The input delay alone is 10 ns, so no bound that the
limits allow can be met, and a false path would leave the crossing without
a bound, which signoff refuses (its early run on the synthesized netlist:
``clk_if to clk_core: no bound on the paths to u_core.u_corr/scan_in[0]``).
The other rows ran with a false path on those paths, since taken out of the SDC again, to show the rest. The fix is in
the RTL: ``scan_en`` now gates the scan inputs (run r8), so case analysis
cuts these paths.

Signoff
-------

``signoff run signoff/havre_gbb.toml -j 6`` ran whole on the second ECO
round's database (out folder build/signoff/top-r7, from a clean checkout of
commit 3017af4). The machine's out-of-memory killer ended it after 2 h 25
min, with four other runs beside it, after its mutants check: DRC, levels,
goals and the record have no verdict from this run. Functional checks and the netlist's logic passed: bench,
coverage (99.5% lines, 99.0% branches), mutants (27 of 30, control 16 of 20), equivalence
with the synthesized netlist, gate-level runs from random starts, power,
macros. Setup at the slow corner passed for ``clk_out``
(+0.96 ns on ``out_data[4]``, timed one corner at a time) and missed on
``clk_core``:

.. code-block:: text

   if_data[5] u_core.u_fit.acc_sums[375]_reg        -8.7639   (scan input, SCD)
   u_core.u_obs.d1[0]_reg u_core.u_obs.p_raw[31]_reg -0.3170

What failed, and what followed from it:

- slack and crossings: the scan-input paths above, and 581 crossings whose
  registers carry the netlist's names, not the RTL's. The RTL now gates the
  scan inputs, and the crossing entries use the netlist's names (run r8).
- grid and ir: VDD and VSS had no feed point, and looking for one showed
  that the core ring had no metal path to the core supply pads at all.
  flow/pad_straps.tcl now draws the straps (run r8).
- routing: 30 nets above Metal5, all of them the die's ports on their pads'
  TopMetal2 pins; they now sit on Metal5 over the same pins.
- electrical: 103 slew and 70 capacitance pins over their limits, the worst
  an SRAM output at 251 fF against 64 fF. repair_design had judged it by the
  placement estimate (32 fF). The ECO rounds now put a buffer beside each
  such driver.
- antenna: 24 nets broken by the ECO routes; the ECO stage now repairs them.
- structure: the two lockup latches, now allowed.
- lvs: one top-level wire on the partition's inner Metal3 at its edge.
- rtl: 472 RTL registers and 407 netlist registers without a partner.
- clocks: clock slew of 467 ps at four IF capture flops, and port skew in
  shift of 1.35 ns against 1.2 ns.

Open after r7
-------------

- ``clk_core`` setup: -0.16 ns in the flow's figure and -0.317 ns at
  signoff after two ECO rounds.
- The items above that run r8 does not address: LVS at the partition's
  edge, the register correspondence, the clock slew, and the scan chains of
  1,399 to 1,400 flops against 1,200.
