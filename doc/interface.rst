Havre-GBB interfaces
====================

This document gives everything that is seen at the die's pins, at the
partition's edge, in the configuration ring and in the output records. The
algorithms behind the numbers are in the Havre-GBB specification. All
multi-bit fields are two's complement where they are called signed, and are
written most significant bit first.

Top-level ports
---------------

================= ===== ============ ==================================================
Port              Dir   Clock        Use
================= ===== ============ ==================================================
``core_clk``      in    ``clk_core`` 120 MHz core clock
``if_clk``        in    ``clk_if``   40 MHz sample clock, forwarded by the front-end
``if_data[7:0]``  in    ``clk_if``   [7:6] L1 I, [5:4] L1 Q, [3:2] L5 I, [1:0] L5 Q;
                                     scan inputs 0 to 7 in test mode
``ring_clk``      in    ``clk_ring`` 10 MHz configuration ring clock, may stop between
                                     transfers
``ring_in``       in    ``clk_ring`` ring serial input
``ring_latch``    in    ``clk_ring`` ring latch strobe
``ring_out``      out   ``clk_ring`` ring serial output
``out_clk``       out   ``clk_out``  60 MHz forwarded output clock (core divided by 2)
``out_data[7:0]`` out   ``clk_out``  record bytes; scan outputs 0 to 7 in test mode
``out_valid``     out   ``clk_out``  high while ``out_data`` carries a record byte
``pps``           out   ``clk_if``   pulse per second
``tmark``         in    async        time-mark input, stamped on its rising edge,
                                     high and low for at least two ``if_clk``
                                     periods each
``rst_n``         in    async        die reset, active low
``scan_clk``      in    ``clk_scan`` scan shift clock, 25 MHz
``test_mode``     in    static       1 selects ``scan_clk`` on every tree
``scan_en``       in    ``clk_scan`` scan shift enable
================= ===== ============ ==================================================

Samples are sign and magnitude: bit 1 is the sign and bit 0 the magnitude,
so ``00`` is +1, ``01`` is +3, ``10`` is -1 and ``11`` is -3.

``out_data`` and ``out_valid`` change only on the core edge at which
``out_clk`` falls, so the host captures them on the rising edge of
``out_clk``. ``ring_out`` changes on the rising edge of ``ring_clk`` and is
sampled by the host on the next rising edge. ``ring_in`` and ``ring_latch``
are sampled on the rising edge of ``ring_clk``.

``pps`` is registered in the IF domain. It rises on the ``if_clk`` edge after
the edge at which the pad register captures the sample whose index within the
second equals the PPS offset, and it stays high for 4,000,000 samples
(100 ms). It stays low while ``pps_enable`` is 0 or the IF domain is in
reset.

Ports in reset
--------------

======================= ======================================================
Reset active            Port behaviour
======================= ======================================================
``rst_n`` low           ``out_clk``, ``out_valid``, ``out_data``, ``pps`` and
                        ``ring_out`` are 0; ring bits and latches are ignored
core reset              ``out_clk`` is held low and ``out_valid`` is 0; the
(``core_reset`` set)    ring keeps shifting and latching, and the status
                        responder keeps answering
IF reset                ``pps`` is 0 and samples are not written; the core
(``capture_run`` clear) sees no block. After ``capture_run`` is set, the IF
                        reset lasts until the engine's block is done.
======================= ======================================================

Partition ``gbb_corr``
----------------------

All signals are on ``clk``. Outputs are registered at the partition's edge;
inputs are registered once inside it.

=============================== ===== =====================================================
Port                            Dir   Use
=============================== ===== =====================================================
``clk``                         in    core clock (``clk_core``, ``clk_scan`` in test mode)
``rst_n``                       in    core unit reset, synchronous release
``scan_en``                     in    scan shift enable
``scan_in[2:0]``                in    scan chain inputs
``scan_out[2:0]``               out   scan chain outputs (tied low until stitched)
``blk_start``                   in    one-cycle pulse: a buffer half is complete
``blk_half``                    in    the half to process (word address bit 8)
``blk_time[45:0]``              in    receiver time of sample 0 of that half,
                                      {seconds[19:0], sample[25:0]}
``ch_enable[15:0]``             in    effective channel enables, read at ``blk_start``
``sb1_ren``, ``sb5_ren``        out   read enables of SB_L1 and SB_L5 port B
``sb1_addr[8:0]``,
``sb5_addr[8:0]``               out   read word addresses
``sb1_data[31:0]``,
``sb5_data[31:0]``              in    read data from the station flops, two cycles after
                                      the address leaves the partition
``ctx_req``                     out   context access request (always granted)
``ctx_we``                      out   1 for a write
``ctx_addr[7:0]``               out   {channel[3:0], word[3:0]}
``ctx_wdata[63:0]``             out   write data
``ctx_rvalid``                  in    read data valid
``ctx_rdata[63:0]``             in    read data, in request order
``fl_valid``                    out   flush word valid
``fl_chan[3:0]``                out   channel
``fl_tap[3:0]``                 out   tap, 0 to TAPS-1
``fl_bank``                     out   bank to add into (0 SUM0, 1 SUM1)
``fl_first``                    out   write instead of add
``fl_epoch``                    out   this flush closes the epoch (the dump follows)
``fl_last``                     out   last tap of this flush
``fl_i[23:0]``, ``fl_q[23:0]``  out   signed partial sums
``ep_valid``                    out   epoch snapshot valid (one cycle)
``ep_chan[3:0]``                out   channel
``ep_first``                    out   first epoch since the channel was enabled or
                                      the core units left reset
``ep_time[45:0]``               out   receiver time of the dump boundary
``ep_chip[13:0]``               out   code chip count at the boundary
``ep_code_frac[31:0]``          out   code phase fraction at the boundary
``ep_carr_phase[63:0]``         out   carrier phase {cycles[31:0], fraction[31:0]}
``ep_carr_freq[31:0]``          out   carrier frequency word in use
``ep_code_rate[31:0]``          out   code rate word in use
``mon_lat_l1[3:0]``,
``mon_lat_l5[3:0]``             out   last measured address-to-accumulator latency
``mon_blk_cycles[12:0]``        out   cycles of the last block, ``blk_start`` to the last
                                      flush word
``mon_blk_done``                out   one-cycle pulse when a block ends
``mon_overrun``                 out   one-cycle pulse: ``blk_start`` arrived while busy
``busy``                        out   a block is in progress
=============================== ===== =====================================================

``blk_half`` and ``blk_time`` must hold from ``blk_start`` until the next
``blk_start``, because the engine takes them in the cycle after it. The
snapshot outputs ``ep_chan`` to ``ep_code_rate`` hold their values for at
least 12 cycles from ``ep_valid``, until the engine takes its next snapshot.
The observable unit writes the three SMST words straight from them within 9
cycles and keeps no copy.

Configuration ring
------------------

The ring is a 256-bit shift register on ``clk_ring``. On each rising edge
with ``ring_latch`` low it shifts one bit in: ``sr <= {sr[254:0], ring_in}``.
``ring_out`` is ``sr[255]``, so the host sends bit 255 first and reads the
status with bit 255 first.

On an edge with ``ring_latch`` high nothing shifts. The latch is handled by
the number of bits shifted since the last latch or reset:

* exactly 256: the shift register is copied to the shadow register, which
  then crosses to the core,
* zero: nothing is copied and no error is counted (a status read),
* any other number: the shadow is kept and the framing error count is
  incremented.

In every case the shift register is then cleared, so that it can take the
status word (see Status word), and the count restarts from zero. The ring's
reset synchronizer uses the first two ``ring_clk`` edges after ``rst_n``
rises, so before its first transfer the host gives two edges with
``ring_latch`` low and then one latch, which the ring takes as a status
read. Any further edge before that latch shifts a bit in, and the latch then
counts as a framing error.

Configuration word
~~~~~~~~~~~~~~~~~~

========== ======================= ===================================================
Bits       Field                   Meaning
========== ======================= ===================================================
[15:0]     ``ch_enable``           requested channel enables (0 to 7 L1, 8 to 15 L5)
[16]       ``capture_run``         0 holds the IF domain in reset
[17]       ``core_reset``          1 holds the core units in reset
[18]       ``pps_enable``          PPS output enable
[19]       ``time_set_go``         a change of this bit sets the receiver time
[20]       ``cmd_go``              a change of this bit runs the indirect write
[21]       ``status_clear_go``     a change clears worst figures and counts
[23:22]    ``cmd_target``          0 CTX, 1 SHAPE, 2 FITST, 3 SMST
[32:24]    ``cmd_addr``            word address (8 bits, bit 8 ignored, 9 for SHAPE)
[96:33]    ``cmd_data``            write data
[122:97]   ``pps_offset``          PPS offset in samples, 0 to 39,999,999
[148:123]  ``time_set_sample``     sample within the second
[168:149]  ``time_set_seconds``    seconds of the week
[173:169]  ``pll_k1``              PLL proportional shift, 0 disables
[178:174]  ``pll_k2``              PLL integral shift, 0 disables
[183:179]  ``fll_k``               FLL shift, 0 disables
[188:184]  ``dll_k1``              DLL proportional shift, 0 disables
[193:189]  ``dll_k2``              DLL integral shift, 0 disables
[197:194]  ``fit_iters``           fit iterations, 0 to 8 (larger values act as 8)
[199:198]  ``fit_damp``            fit step shift
[203:200]  ``hatch_shift``         Hatch filter length 2^n epochs
[255:204]  reserved                write 0
========== ======================= ===================================================

Every accepted latch copies all fields at once, except that while an
indirect write waits for its memory, ``cmd_target``, ``cmd_addr`` and
``cmd_data`` keep the values of the waiting write. The loop, fit and
observable units read the loop shifts, ``fit_damp`` and ``hatch_shift`` when
they use them and ``fit_iters`` when a fit starts, so a dump in flight at a
change may use old and new values. A toggle field acts when its new value
differs from the value of the previous accepted latch. ``rst_n`` clears the
configuration word, so every field is 0 before the first accepted latch. A
time set reaches the IF domain within 1 us of its latch, so a time mark given
later than that is stamped with the new time, and a change of
``capture_run`` acts within 1 us of its latch, apart from a restart that
waits for the engine's block as described below.

While ``capture_run`` is 0 the time sets wait in the IF domain, and the
first sample of the restarted capture carries the time of the last set
latched meanwhile. Block k of that capture then starts at that time plus
2,048 k samples. When ``capture_run`` is set while the engine still works on
a block, capture starts again only once that block is done (see Shared
resources).

Status word
~~~~~~~~~~~

========== ======================= ===================================================
Bits       Field                   Meaning
========== ======================= ===================================================
[45:0]     ``tmark_time``          receiver time of the last time mark
[53:46]    ``tmark_count``         time marks seen, wrapping
[57:54]    ``lat_l1``              SB_L1 address-to-accumulator cycles
[61:58]    ``lat_l5``              SB_L5 address-to-accumulator cycles
[74:62]    ``fit_window``          worst fit window in core cycles, saturating
[87:75]    ``record_window``       worst record window in core cycles, saturating
[100:88]   ``block_cycles``        worst engine block time in core cycles, saturating
[108:101]  ``overrun_count``       blocks dropped because the engine was busy
[116:109]  ``fifo_drop_count``     records dropped for want of FIFO space
[124:117]  ``refused_count``       indirect writes refused
[132:125]  ``framing_count``       latches refused for a wrong bit count
[133]      ``if_ready``            the IF domain is out of reset (0 after
                                   ``capture_run`` is set until the engine's block
                                   is done)
[149:134]  ``ch_active``           effective channel enables
[195:150]  ``block_time``          receiver time of the last block started
[203:196]  ``status_seq``          count of status snapshots, wrapping
[255:204]  reserved                0
========== ======================= ===================================================

Counts saturate at 255 unless said otherwise. ``status_clear_go`` clears the
worst figures and the overrun, FIFO-drop and refused counts, and ``rst_n``
clears everything. A write refused by the latch that clears the counts is
counted after the clear. A core reset clears ``lat_l1``, ``lat_l5``,
``fit_window`` and ``record_window``, which the core units hold, and keeps
every other field. Block starts during a core reset still update ``ch_active``
and ``block_time``. Each latch requests a snapshot from the core, which is
merged into the shift register at the ninth shift, while only reserved bits
have left on ``ring_out``. The host therefore reads status taken about 40 ns
after its latch, as long as ``ring_clk`` stays at 10 MHz or below. The
snapshot shows the state before that latch's own fields act, and
``framing_count`` already counts that latch.

Indirect writes
~~~~~~~~~~~~~~~

======== ========== ============================= =================================
Target   Memory     Address                       Accepted when
======== ========== ============================= =================================
0        CTX        {channel, word}               the channel is not active
1        SHAPE      table index, a multiple of 4  no channel is active
2        FITST      {channel, word}               the channel is not active
3        SMST       {channel, word}               the channel is not active
======== ========== ============================= =================================

A SHAPE write carries four entries: ``cmd_data[15:0]`` goes to the entry at
``cmd_addr`` and ``cmd_data[31:16]``, ``[47:32]`` and ``[63:48]`` to the next
three, so the 512 entries take 128 transfers. ``cmd_addr[1:0]`` is ignored
for SHAPE.

"Active" means the effective enable. A refused write changes nothing and
increments ``refused_count``. One accepted write can wait for its memory at a
time, and a write latched while it waits is refused. A SHAPE write waits
until the last of its four entries goes to the memory. A write waits in
particular while ``core_reset`` holds the units, and is made once the reset
ends, so a second write latched during a core reset is refused.

An SMST write is also held while its channel still owes the record of its
last epoch. This happens to a channel made inactive at a block start, whose
record of the epoch in the block before is formed after that block start,
but always within one ring transfer of it (Havre-GBB specification,
Observable unit). The write is made once the observable unit has written
SMST word 1 of that record, and the host's word then stays, as the unit
writes the channel's rows again only at its next epoch. The next write is
therefore never refused because of the wait.

No reset clears the memories. After ``rst_n`` every channel is inactive and
CTX, FITST and SMST hold whatever was last written, so the host sets every
channel up again before it enables it.

Channel enables
~~~~~~~~~~~~~~~

The effective enables follow ``ch_enable`` at the next block start. While
``capture_run`` is 0 they follow it as soon as the engine, sum, loop, fit and
observable units are idle, so the host can disable and reload channels
without running capture.

Memory layouts
--------------

CTX (256 x 64), address {channel, word}:

==== ======================================== ========== ============
Word Content                                  Written by Read by
==== ======================================== ========== ============
0    carrier phase {cycles[31:0], frac[31:0]} engine     engine
1    {code_frac[31:0], 18'b0, chip[13:0]}     engine     engine
2    {38'b0, lfsr_b[12:0], lfsr_a[12:0]}      engine     engine
3    {code_rate[31:0], carr_freq[31:0]}       loop       engine
4    {code_base[31:0], freq_int[31:0]}        loop       loop
5    {valid, 15'b0, ip[23:0], qp[23:0]}       loop       loop
6    code setting (below)                     host       engine
==== ======================================== ========== ============

The host writes every word when it sets a channel up. Word 6 is
``{56'b0, s1[3:0], s2[3:0]}`` for an L1 channel (the two G2 taps, 0 for tap
1 to 9 for tap 10) and ``{51'b0, xb_init[12:0]}`` for an L5 channel.

SUM0 and SUM1 (256 x 48), address {channel, tap}: ``{i[23:0], q[23:0]}``.

FITST (256 x 64), word 0 of each channel:
``{a1[15:0], a2[15:0], d1[15:0], d2[15:0]}``.

SMST (256 x 64), words of each channel:

==== ==============================================================
Word Content
==== ==============================================================
0    carrier phase at the previous epoch {cycles, frac}
1    {p_smooth[31:0], valid, 31'b0}
2    {46'b0, count[17:0]} of the previous epoch
3    snapshot carrier phase {cycles, frac}
4    {seconds[19:0], sample[25:0], chip[13:0], 4'b0} of the snapshot
5    {code_frac[31:16], carr_freq[31:8], 6'b0, count[17:0]} of the snapshot
==== ==============================================================

``count`` is the observable unit's sample count at the epoch's dump
boundary, which a time set or the week wrap never moves (Havre-GBB
specification, Observable unit). The unit writes it as a multiple of 8 and
reads bits 17:0 of words 2 and 5. A record has ``restart`` set when the
difference of the two, modulo 2^18, is 2^17 or more.

SHAPE (512 x 16): signed reference correlation, entry i at code offset
(i - 256)/128 chips, 16384 meaning 1.0.

Output record
-------------

Each record is 24 bytes, sent in the order below, one byte per ``out_clk``
period, with ``out_valid`` high for all 24. Fields of several bytes are sent
most significant byte first, and the record's first FIFO word holds bytes 0
to 3 with byte 0 in bits [31:24].

Records leave in dump order, except that after ``fit_iters`` is lowered a fit
that starts later can finish, and its record leave, before an earlier one.

===== ============================================================
Bytes Content
===== ============================================================
0     0xA5
1     {channel[3:0], restart, 3'b000}
2-7   {2'b00, seconds[19:0], sample[25:0]} of the epoch snapshot
8-11  ``p_raw``, corrected code phase, signed, 2^-16 chip
12-15 ``p_smooth``, Hatch-smoothed code phase, signed, 2^-16 chip
16-19 carrier phase {cycles[15:0], frac[31:16]}
20-22 Doppler, ``carr_freq[31:8]``
23    reflection offset ``(d2 - d1) >>> 10`` (2^-4 chip), saturated to
      -128..127; negative for a reflection that arrives after the direct ray
===== ============================================================

Shared resources
----------------

============ ======================================================================
Resource     Outcome where requests meet
============ ======================================================================
CTX          engine first, then loop, then indirect writes; a waiting request keeps
             its place. Engine and loop share only word 3, which the loop writes
             after the channel's dump and the engine reads when it fetches the
             channel for its next slot, in a later block.
SUM0, SUM1   per memory: flush read-modify-write first, then loop reads, then fit
             reads. A dump is read only after its last flush word is written.
SHAPE        fit reads; an indirect write is taken only with every channel
             inactive, so the two never meet.
FITST        fit unit only in operation; indirect writes only to inactive channels.
SMST         observable unit first, then indirect writes, which go only to inactive
             channels. A write to the rows of a channel that still owes a record
             waits until the unit has written that record's word 1, so the host's
             word is kept.
OFIFO        one writer (observable) and one reader (serializer) on separate ports;
             a record is written only when all 6 words fit.
Sample bufs  capture writes one half through port A while the engine reads the
             other through port B; the two never address the same half. A restarted
             capture writes half 0 from word 0, and its IF reset is held until the
             engine's block, every slot and the last flush, is done.
============ ======================================================================
