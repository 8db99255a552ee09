Run r2: top placement after the fit, observable and sum rework
==============================================================

The RTL of commit c08423f has the reworked fit unit (three multiplier lanes,
22,458 cells in unit synthesis against 31,903), the observable unit on one
sequential multiplier (5,180 against 9,017), and the sum unit with a 16-word
queue, a prefetched head register and the issue decision taken one cycle
ahead. The partition is unchanged from r1. ``make check-top`` ran on 8
threads.

=============================== =================== ===================
Figure                          r1                  r2
=============================== =================== ===================
Top cells at synthesis          77,071              54,337
Top cells as placed             84,662              60,193
Die                             3,552 x 2,613 um    3,387 x 2,504 um
Core                            2,831.52 x 1,890.00 2,666.88 x 1,780.38
Flat utilization at sizing      51.9%               51.9%
East pad row below the notch    1,270.4 um          1,198.6 um
WNS clk_core                    -4.74 ns            -5.47 ns
WNS asynchronous (recovery)     -0.25 ns            +1.11 ns
WNS set_max_delay group         -4.19 ns            -4.88 ns
=============================== =================== ===================

The sum unit's path is gone, and the recovery paths from the core reset
synchronizer now pass. The worst ``clk_core`` path moved to the observable
unit's step decoder into ``smst_wdata``:

.. code-block:: text

   Startpoint: u_core.u_obs.step[3]_reg
   Endpoint: u_core.smst_wdata[35]_reg
      0.63    2.38 v fanout1960/X (sg13g2_buf_1)
      0.68    3.22 ^ fanout1351/X (sg13g2_buf_1)
      0.65    3.87 ^ fanout1344/X (sg13g2_buf_1)
      0.44    4.31 ^ fanout1343/X (sg13g2_buf_1)
      ...
     13.15   data arrival time
     -5.47   slack (VIOLATED)

It holds about ten logic gates and fifteen ``fanout`` buffers, most of them
``buf_1`` in series. The same shape is in the ``set_max_delay`` group, from
``rst_n`` through the test-mode reset multiplexer into the fit unit's SHAPE
write register. The logic depth is within what 8.333 ns allows (the
partition, placed timing-driven with the same repair, meets +0.425 ns), so
the cause is the top's buffering: the top is placed by wire length only,
because timing-driven placement stops on an OpenSTA assertion there, and
``repair_design`` meets the fanout limit of 8 with chains of the weakest
buffer that ``repair_timing`` then fails to undo (RSZ-0062). Gain-based
buffering (``repair_design -buffer_gain 4.0``) was tried next and stopped
at once with EST-0104 (inconsistent parasitics state) because it must run
before the placement parasitics are estimated; it is the next fix to try,
together with timing-driven placement once the assertion is avoided.

Still failing in ``check_flow``: the two unconstrained endpoints of r1
(``out_clk`` and the time-mark synchronizer's first stage in the flow SDC),
and ``check_power_grid`` on VSS this time (PSM-0069), where r1 reported it
on VDD. The picture is runs/havre_gbb_place_r2.png.
