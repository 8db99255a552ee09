Run r1: first placement of both levels
======================================

The full RTL (TAPS = 9, commit 1efb2a2) went through synthesis, floorplan,
scan replacement, power grid and timing-driven placement at each level, with
``make ci-corr views-corr`` for the partition and ``make check-top`` for the
die, on 8 threads.

Partition
---------

``gbb_corr`` meets its targets at placement. Synthesis gives 20,220 cells
(311,495 um2) without buffers and ties, and the placed block holds 21,523
cells in 365,524 um2, 61.3% of its 719.04 x 861.84 um outline. All 3,067
flops are scan flops, and ``check_flow`` and ``check_floorplan`` pass.

.. code-block:: text

   check: slow setup worst slack 0.425 ns tns 0.000 ns
   check: hold worst slack slow 0.302 ns fast 0.099 ns
   check_floorplan: density: 61.3% of the partition core (limit 68%): ok
   check_floorplan: pin_sides: 0 pins off their side : ok

.. image:: gbb_corr_place_r1.png
   :width: 40%

Die
---

The top is far larger than planned. Synthesis gives 77,071 cells (1.08 mm2)
at the top level alone, and with the partition and the SRAMs the die sized
for 52% flat utilization comes out at 3,552 x 2,613 um, with a core of
2,831.52 x 1,890.00 um and the notch from (2,200.32, 1,591.38). The east pad
row below the notch is 1,270.4 um for 14 pads. The main contributors, from
unit synthesis at the same commit, are the fit unit (31,903 cells), the
engine lanes inside the partition, the observable unit (9,017) and the sum
unit (7,634 with its first 32-word queue).

.. code-block:: text

   floorplan: cells 1218642 um2 (top) + 356038 um2 (gbb_corr), SRAMs 864118 um2
   floorplan: die 3552 x 2613 um, core 2831.52 x 1890.00 um, notch from (2200.32, 1591.38)
   floorplan: flat utilization 51.9% of the L (4695894 um2)
   place: slow setup worst slack -4.972 ns tns -3155.355 ns
   place: hold worst slack slow -0.723 ns fast -0.302 ns

.. image:: havre_gbb_place_r1.png
   :width: 60%

Three classes of setup miss were read from the path reports:

* ``clk_core`` -4.74 ns, from ``u_sum.read_ptr`` through the flush queue's
  head multiplexer, the hazard check and the issue decision to
  ``sum1_addr``. The path has about 25 logic levels and a chain of five
  ``buf_1`` fanout buffers on the pointer. This is an RTL problem: the queue
  head must be registered and the issue decision taken from registered
  state.
* ``set_max_delay`` group -4.19 ns and ``asynchronous`` -0.25 ns, from
  ``rst_n`` and the core reset synchronizer into every flop of the fit
  unit, through the test-mode reset multiplexer and seven levels of
  ``buf_1`` buffers, and into logic that uses the reset as data. The top
  was placed without timing-driven mode, because OpenSTA stops on an
  assertion in ``requiredsSave`` with it, so the placer did not cluster the
  fit unit. A reset tree of strong buffers and a fit unit without reset on
  its datapath are the fixes.
* ``clk_out`` -4.97 ns, from ``record_data`` through the 4.78 ns output pad
  to ``out_data``. With ideal clocks the forwarded clock at ``out_clk`` does
  not include its own pad delay, which cancels the data pad's delay once
  the clocks are propagated, so this figure is not read until the clock
  tree is built.

``make check-top`` also fails on two unconstrained endpoints (the
``out_clk`` port and the first stage of the time-mark synchronizer in the
flow SDC) and on ``check_power_grid`` for VDD (PSM-0069, unconnected Metal1
followpins at the notch's lower left corner), which are open.

What followed: the flush queue went from 32 to 16 words (the engine's peak
is 12 at TAPS = 11), and the fit and observable units and the sum unit's
issue path are being reworked for area and depth.
