Havre-GBB bus plan
==================

Nine SRAM strips block Metal1 to Metal4 over their whole area, and no
repeater can sit on them, so the wide buses between the memories and the
logic have to be planned. Every SRAM read is registered in a station flop
inside the memory's wrapper, planned at the macro's pin edge, because the
access leaves only about 1 ns of the 8.333 ns period. The floorplan then
keeps each remaining hop short enough for one cycle. Where the placer put
the stations in the routed die is in the section Die below.

Buses and stations
------------------

================ ============================= ==================================== ==================================================
Bus              Width                         Path                                 Registers, from the RTL
================ ============================= ==================================== ==================================================
SB_L1 read       32 data, 9 address, enable    SB_L1 pins (bottom edge) to the      address and enable: ``sb1_addr``, ``sb1_ren`` in
                                               partition's north edge               ``gbb_corr`` (E0); data: ``rdata`` of
                                                                                    ``gbb_sram_2p512x32`` in ``u_sb_l1`` (E2), then
                                                                                    ``e3_samples`` in ``gbb_corr_lane`` (E3)
SB_L5 read       as SB_L1                      SB_L5 pins (top edge) to the         as SB_L1, with ``sb5_addr``, ``sb5_ren`` and
                                               partition's south edge               ``u_sb_l5``
context read     64 data                       CTX pins to ``gbb_ctx`` and the      ``rdata`` of ``gbb_sram_1p256x64`` in ``u_ctx``,
                                               partition's east edge, and to the    then ``ctx_rdata_q`` in ``gbb_corr`` and the
                                               loop                                 operand registers of ``gbb_loop``
context request  64 write data, 8 address,     partition's east edge to             ``ctx_req``, ``ctx_we``, ``ctx_addr``,
                 request, write                ``gbb_ctx``, then to the CTX pins    ``ctx_wdata`` in ``gbb_corr``; ``ctx_en``,
                                                                                    ``ctx_we``, ``ctx_addr``, ``ctx_wdata`` in
                                                                                    ``gbb_ctx``
flush            48 data, channel, tap, bank,  partition's east edge to the         ``fl_*`` in ``gbb_corr_flush``, then the queue
                 first, epoch, last, valid     queue of ``gbb_sum``                 entry in ``gbb_sum``
sum read         48                            SUM0 and SUM1 pins (top edges) to    ``rdata`` of ``gbb_sram_1p256x48`` in ``u_sum0``
                                               the bank multiplexer in              and ``u_sum1``, then the read-modify-write
                                               ``gbb_sum``, the loop and the fit    pipeline of ``gbb_sum``, the operand registers
                                                                                    of ``gbb_loop`` and the load registers of
                                                                                    ``gbb_fit``
shape            16                            SHAPE pins (top edge) to the fit     ``rdata`` of ``gbb_sram_1p512x16`` in
                                               unit's interpolation multiplier      ``u_shape``, then ``low_hold`` and ``slope_1``
                                                                                    in ``gbb_fit_acc``
output           8 data, valid, clock          ``gbb_out`` to the east pads         ``out_data``, ``out_valid`` and the toggle flop
                                                                                    ``out_clk`` in ``gbb_out``
================ ============================= ==================================== ==================================================

Read data pass exactly one station, at the macro's pin edge, between the
macro and the register that uses them. Addresses and write data go to a
macro straight from the register that launches them, except on the context
bus, where ``gbb_ctx`` registers the request once more because it arbitrates
between the engine, the loop and host writes. The flush bus runs from the
partition's output registers into the ``gbb_sum`` queue, and the output bus
from the flops of ``gbb_out`` to the pads. The architecture allowed a second
station on the sum read bus if its run exceeded 800 um. The RTL has none, so
the routed length decides whether it is needed.

Read latency
~~~~~~~~~~~~

The sample buffer read bus sets the engine's fixed figure. From the read
address to the tap accumulators takes exactly 7 cycles, equal for both
buffers, because the code and carrier NCOs run 7 cycles ahead of E7.

====== ============================================= =========================================
Stage  Register                                      Where it sits
====== ============================================= =========================================
E0     ``sb1_addr`` / ``sb5_addr`` in ``gbb_corr``   partition, drives the edge pins
E1     SRAM access                                   SB_L1 or SB_L5
E2     station ``rdata`` in ``gbb_sram_2p512x32``    top level, at the SRAM's pin edge
E3     ``e3_samples`` in ``gbb_corr_lane``           partition, after a 2-input multiplexer
E4-E7  wipeoff, products, adder trees, accumulators  partition
====== ============================================= =========================================

The bench's monitors measure the count on every block. In the sustained
workload run on the die's final netlist both buffers read 7 (top-r26's
gate-level runs, ``FIGURE l1_read_latency_cycles 7`` and
``FIGURE l5_read_latency_cycles 7``), as in the RTL bench.

Layers
------

The route settings (flow/route.tcl and the same adjustments in
flow/place.tcl) allow signals on Metal2 to Metal5 at the top and Metal2 to
Metal4 in the partition. Metal1 carries only cell pins and rails. No bus has
layers of its own, so what a bus may use is set by the blockages along its
path.

=============================== ================================================================
Region                          Signal layers
=============================== ================================================================
top-level channels              Metal2 to Metal5 (global-route capacity of Metal2 cut by 65%,
                                Metal3 by 50%, Metal4 and Metal5 by 15%)
over an SRAM                    Metal5 only (the macro blocks Metal1 to Metal4)
over the partition              Metal5 only (the top keeps out of Metal1 to Metal4 there,
                                leaving a 1 um band at its edge for the pins)
notch                           none (Metal1 to Metal5 obstructed)
inside the partition            Metal2 to Metal4 (capacity of Metal2 cut by 65%, Metal3 and
                                Metal4 by 15%)
=============================== ================================================================

Against the architecture's first cut this means the SB_L1 and SB_L5 buses
may use Metal5 as well as Metal2 to Metal4 in their channels, and the
context, flush, shape and output buses may use Metal2 and Metal5 as well as
Metal3 and Metal4. The measured layer split below shows where they went.

Measured
--------

flow/bus_report.tcl reads a routed database and, for each bus, follows
every bit from its start pin through repeaters to the next register or
macro pin. It prints the pin and bit count, the repeaters, the longest and
mean routed length per bit and the wire length per layer. Where the
database holds only global routes it uses the guides and says so, and it
fails when a bus pattern matches no net, when a bus net has no wire, or
when the database holds no routes at all. It was seen to exit with 1 on the
partition's routed database with one pattern changed to ``sb1_rdata*``, and
on a placed database without routes.

.. code-block:: text

   BUS_DB=build/gbb_corr/final.odb openroad -exit -no_init flow/bus_report.tcl
   BUS_DB=build/havre_gbb/final.odb openroad -exit -no_init flow/bus_report.tcl

Partition edge
~~~~~~~~~~~~~~

These are the partition's halves of the buses, from its pins to the first
register inside or from its output registers to its pins. They come from
the detailed-routed partition of run r3, which was routed before commit
2f24aec and so has none of the port buffers that commit adds. Run r4 did
not get that far in the partition, because its global routing stopped with
congestion:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           57318         45361           79.14%             0 /  2 / 103
   Metal3          179718         91590           50.96%             6 /  1 / 362
   Metal4          140589         59732           42.49%             0 /  3 / 118
   Total           377625        196683           52.08%             6 /  6 / 583
   [ERROR GRT-0116] Global routing finished with congestion.

================= ===== ===== ========= ============ ========= ======== ======== ========
Bus               Pins  Bits  Repeaters Longest (um) Mean (um) Metal2   Metal3   Metal4
================= ===== ===== ========= ============ ========= ======== ======== ========
SB_L1 data        32    32    0         403.5        152.9     506.3    952.8    3,434.5
SB_L1 address     10    10    9         1,303.8      1,176.0   464.0    2,824.7  8,471.0
SB_L5 data        32    32    0         1,128.4      878.8     532.3    3,211.1  24,378.5
SB_L5 address     10    10    9         1,303.8      1,125.5   468.3    2,977.4  7,809.4
context read      65    65    0         417.1        130.1     476.0    7,220.4  759.7
context request   74    74    0         423.7        148.6     1,275.7  6,202.2  3,515.7
flush             61    45    2         423.6        239.0     891.2    5,979.3  3,884.7
================= ===== ===== ========= ============ ========= ======== ======== ========

Layer columns are the bus's total wire length in um. The global-route
guides of the same run give bus totals within 4% of these. The flush bus has
fewer bits than pins because ``fl_i`` and ``fl_q`` are 16-bit sums
sign-extended to 24 bits, so bits 15 to 23 of each share one flop.

The two sample buffer buses are not symmetric inside the partition, which
the floorplan's equal channels do not show. Synthesis keeps one address
register for both buffers, since ``sb1_addr`` and ``sb5_addr`` always carry
the same value, and the placer put it near the south edge. Every SB_L1
address and enable bit therefore crosses the partition (1,176 um mean with its
repeaters), and the two address buses share 18 nets. The E3 multiplexer and
its register sit in the north half, so the SB_L5 data cross the partition
instead (879 um mean against 153 um for SB_L1). Both hops met timing in r3,
whose final setup slack in the partition was +0.255 ns on extracted
parasitics, but they use much of the cycles from E0 to E1 and from E2 to E3.
Each is still a single register hop, so the latency stays 7 for both
buffers.

Die
~~~

The die's halves of the buses come from the final database of run r26
(commit 9170754, release 1.2), measured by ``make docs-tables``
(flow/bus_report.tcl on the routed wires, then flow/doc_tables.py), with the
same bus patterns as the commands above.
A segment runs from one register, SRAM, partition pin or pad to the next,
through repeaters and through up to four gate levels (the bank multiplexer
of ``gbb_sum``, the test multiplexer in front of the output pads, the write
decode of ``gbb_ctx``). Each segment is therefore one register hop, one
cycle, and the report fails when a segment does not start and end at a
register, an SRAM, the partition or a pad. Layer columns are the segment's
total wire length in um. To regenerate the tables from another run:

.. code-block:: text

   make docs-tables DOCS_DB=.../final.odb DOCS_GDS=.../final.gds \
     DOCS_SIGNOFF=.../signoff/RUN DOCS_RUN=NAME

.. include:: bus_table.rst

Every read bus passes exactly one station, as planned. The stations are the
registers that take their names from the nets they drive in ``gbb_core``
(``u_core.sb1_data`` and so on), and each SRAM output reaches its station
through one buffer at the macro pin, which placement inserts as
``sg13g2_buf_4`` and repair may size up. The stations do not sit at the pin
edge: the longest hop from an SRAM pin to its station is 288.6 um on SB_L1,
275.1 um on SB_L5, 246.1 um on CTX, 665.1 um on the sum banks and 151.6 um
on SHAPE. The SRAM access leaves about 1 ns of the period, and top-r26
meets setup on all of these hops in functional mode.

For the sample buffers the die contributes three register hops between the
engine's address register (E0) and its input register (E3): address to the
SRAM, SRAM to station, station to the partition. With the partition's E3
to E7 this is the latency of 7 for both buffers. From station to
partition the two buffers' routes have the same mean length (344.3 um on
SB_L1 and 344.4 um on SB_L5) but differ in their longest bit (864.0 and
582.5 um). They do not differ in hops.

The architecture allowed a second station on the sum read bus if its run
exceeded 800 um. The hop from the sum banks to their stations is at most
665.1 um (mean 191.8 um), so none was added. From the stations onwards, to
``gbb_sum``, the loop and the fit, the bits run at most 622.1 um (mean
235.8 um), within one cycle. The context read bus is the longest on average
(1,144.4 um from the station to the partition and the loop, with 41
repeaters), because CTX sits at the north arm's top edge.

The path to the east pads is measured as the ring pads' nets. The ring's
registers do not sit at the east pads, so the ring's inputs run up to
2,967.9 um from their pads, through repeaters, to the ring's shift register,
and ``ring_out`` leaves from its own flop at the pad
(``from_core_ring_out_reg``). The output bus leaves from the record flops of
``gbb_out`` (``u_core.record_data``) through the test multiplexer to the
pads, longest 397.2 um, one hop. In top-r26 the output bus and the ring's
inputs meet their port budgets in every mode (Havre-GBB pad list, Board
timing). Release 1.0 (top-r18) missed the ring inputs' shift hold at the
slow corner by 0.871 ns.
