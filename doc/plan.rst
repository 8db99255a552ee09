Havre-GBB specification
=======================

Havre-GBB is the baseband die of a dual-frequency GNSS survey receiver. It
takes 2-bit I/Q samples of L1 and L5 at 40 MS/s, correlates 16 channels
(8 satellites on both bands) in one shared engine, closes the tracking loops,
fits a direct ray plus one reflection to each correlation shape, Hatch-smooths
the code with carrier, and sends one 24-byte record per channel and code
epoch to the host. Ports, registers, memory layouts and the record are in
Havre-GBB interfaces. This document gives the function exactly enough for the
reference model (model/) and the RTL to agree bit for bit.

Notation: ``>>>`` is an arithmetic shift (floor), ``wrapN(x)`` keeps the low
N bits as two's complement, ``sign(x)`` is -1 for x < 0 and +1 otherwise.

Clocks and resets
-----------------

============ ======== ========= ===========================================
Clock        Source   Period    Logic
============ ======== ========= ===========================================
``clk_core`` core_clk 8.333 ns  engine, sum, context, loop, fit,
                                observable, output, ring's core side
``clk_if``   if_clk   25 ns     capture, time base, PPS
``clk_ring`` ring_clk 100 ns    ring shift register, latch, shadow
``clk_out``  out_clk  16.666 ns generated, core divided by 2
``clk_scan`` scan_clk 40 ns     every flop in test mode
============ ======== ========= ===========================================

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each domain. Two further resets act on one domain each:

* ``capture_run`` = 0 holds the IF domain in reset. The IF domain returns a
  synchronized ``if_ready`` flag to the core. The core ignores every IF event
  while its copy of ``if_ready`` is 0, and when it rises the core sends the
  IF settings again (PPS enable and offset, and a time set that is still
  pending).
* ``core_reset`` = 1 resets the core units (engine, sum, context, loop, fit,
  observable, output). It does not reset the ring's core side: the
  configuration registers, the toggle senders towards the IF and ring domains
  with their held data, and the status responder stay on ``rst_n`` alone, so
  status reads keep working during a core reset.

Every toggle receiver loads its previous-value flop from its synchronized
input while its own domain is in reset, so a reset of one side never creates
an event. Senders are reset only by ``rst_n``, which resets both sides.

Minimum lengths: ``rst_n`` must stay low for 4 periods of the slowest running
clock (400 ns with the ring clock at 10 MHz, or until two ``ring_clk`` edges
have passed). ``core_reset`` acts from one accepted latch to the next, so its
length is at least one ring transfer (257 ring clocks), which is far more
than the 16 core cycles that clear every core pipeline. ``capture_run`` = 0
likewise lasts at least one ring transfer, well over the 3 ``if_clk`` edges
needed.

In test mode every domain's reset is ``rst_n`` alone: the synchronizers are
bypassed and ``capture_run`` and ``core_reset`` are gated off, so a shift
pattern passing through those flops never resets a chain.

Capture
-------

The pad register captures ``if_data`` on each ``if_clk`` rising edge. The
receiver time base counts the samples: ``sample`` runs 0 to 39,999,999 and
then increments ``seconds``, which runs 0 to 604,799 and then wraps. The
IF reset clears both. A time set loads them on the next sample.

Samples are packed 8 to a 32-bit word, sample j of a word at bits
[4j+3:4j] as {I[1:0], Q[1:0]}, sample 0 first. The L1 word goes to SB_L1 and
the L5 word to SB_L5 at the same address. Words 0 to 255 form half 0 and
256 to 511 half 1. The first sample after the IF reset starts word 0 of half
0, so block k after capture start holds samples 2048k to 2048k + 2047 of the
capture. When a half is complete the capture unit holds its start time and
flips the half toggle, which the core synchronizes. The core then pulses
``blk_start`` with that half and its time.

The time mark input passes a two-flop synchronizer. On its rising edge the
receiver time of the sample being captured is held and a toggle crosses to
the core, which keeps the newest stamp and a count.

Engine
------

A block is one buffer half (2,048 samples) and lasts 6,144 core cycles. The
engine serves channels 0 to 15 in order, one slot each; channels 0 to 7 read
SB_L1 and 8 to 15 read SB_L5. A slot reads words 0 to 255 of the half, one
per cycle, and a context switch takes at most 16 cycles, so a block of
engine work takes at most 16 x 272 = 4,352 cycles.

Pipeline
~~~~~~~~

===== ============================================================
Stage Action
===== ============================================================
E0    engine registers the read address
E1    SRAM access
E2    station flops at the SRAM (top level)
E3    partition input register
E4    carrier wipeoff of 8 samples
E5    chip select per sample and tap, products
E6    adder trees
E7    tap accumulators updated
===== ============================================================

The latency from address to accumulator is exactly 7 cycles for both
buffers. A marker travels with one address per block down each pipeline and
the engine reports the measured count.

Context and numeric state
~~~~~~~~~~~~~~~~~~~~~~~~~

A channel's carrier phase is a 64-bit number ``{cycles, frac}`` in units of
2^-32 cycle, and its frequency ``carr_freq`` a signed 32-bit word in
2^-32 cycle per sample. Its code phase ``P`` is ``chip + code_frac * 2^-32``
chips with ``0 <= chip < L`` (L = 1,023 for L1, 10,230 for L5), and its
code rate ``code_rate`` an unsigned 32-bit word in 2^-32 chip per sample,
below 0x6000_0000 (0.375 chip per sample, 3 chips per word; L5 needs about
0.256).
Per sample the carrier phase grows by the sign-extended ``carr_freq`` (mod
2^64) and the code phase by ``code_rate``; when ``chip`` reaches L it wraps
to ``chip - L``, which is the code epoch.

The state in CTX words 0 to 2 is the state at the start of the next word to
be processed. ``lfsr_a`` and ``lfsr_b`` hold the generator state of chip
``(chip - 1) mod L``, the oldest chip that a tap can need.

Codes
~~~~~

L1 C/A (L = 1,023): G1 is 1 + x^3 + x^10 and G2 is
1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, both all ones at chip 0. With stages
g[1..10] the shift is g[i] <= g[i-1] and g[1] <= feedback, where G1 feeds
g[3] ^ g[10] and G2 feeds g[2] ^ g[3] ^ g[6] ^ g[8] ^ g[9] ^ g[10]. The chip
is G1[10] ^ G2[s1+1] ^ G2[s2+1]. ``lfsr_a[9:0]`` holds G1 with bit i = stage
i+1, and ``lfsr_b[9:0]`` holds G2 alike.

L5 (L = 10,230): XA is 1 + x^9 + x^10 + x^12 + x^13 and XB is
1 + x + x^3 + x^4 + x^6 + x^7 + x^8 + x^12 + x^13, with stages x[1..13]
shifted as above. XA feeds x[9] ^ x[10] ^ x[12] ^ x[13], XB feeds
x[1] ^ x[3] ^ x[4] ^ x[6] ^ x[7] ^ x[8] ^ x[12] ^ x[13]. For chip n of the
epoch, XA is in the state reached from all ones after ``n mod 8190`` shifts
and XB in the state reached from ``xb_init`` after n shifts. The chip is
XA[13] ^ XB[13]. ``lfsr_a`` holds XA and ``lfsr_b`` XB, bit i = stage i+1.

Chip value 0 correlates as +1 and 1 as -1.

Wipeoff and taps
~~~~~~~~~~~~~~~~

For sample j of a word (j = 0 to 7), with phase ``phi_j`` and code phase
``P_j`` reached after j samples from the word's start:

* ``p = phi_j.frac[31:28]``, ``C = COS[p]``, ``S = SIN[p]`` with
  ``COS[p] = round(4 cos(2 pi (p + 0.5) / 16))`` and
  ``SIN[p] = round(4 sin(2 pi (p + 0.5) / 16))`` (values in -4..4),
* ``wi = I*C + Q*S`` and ``wq = Q*C - I*S``,
* for tap k (0 to TAPS-1), the chip is ``code[floor(P_j + o_k) mod L]``
  with ``o_k`` the tap offset in 2^-32 chip,
  ``o_k = round_half_away((k - (TAPS-1)/2) * 2^33 / (TAPS-1))``.

The taps of a slot accumulate ``chip * wi`` and ``chip * wq`` over the
samples of every word. TAPS is 7 to 11 (odd); the prompt tap is
``c = (TAPS-1)/2``.

Epochs, flushes and banks
~~~~~~~~~~~~~~~~~~~~~~~~~

The epoch falls in the word whose eight code-phase increments, including the
one after sample 7, carry the prompt code phase past L. In other words the
dump boundary is the first word boundary at or after the epoch: when the
epoch falls exactly between sample 7 of one word and sample 0 of the next,
the boundary is the end of the earlier word. At the boundary the engine flushes the
tap sums with ``fl_epoch`` = 1, clears them, flips the channel's bank and
sends the epoch snapshot, whose state is that at the boundary and whose time
is the block time plus 8 (w + 1) samples for word w (carrying into seconds
past 39,999,999). At the end of the slot it flushes what remains with
``fl_epoch`` = 0 and writes back context words 0 to 2.

Each channel has a bank bit and a ``first`` flag. ``first`` is set on the
first flush after a bank flip, on the first flush after the channel becomes
active, and on the first flush after a core reset. A flush with ``first`` = 1
is written into the bank instead of added, so a bank never carries sums from
an earlier epoch, an earlier satellite or power-up. ``ep_first`` marks the
first snapshot after the channel became active.

An inactive channel keeps its slot timing, but gets no context write-back,
flush or snapshot.

Sum unit
--------

``gbb_sum`` takes one flush word per cycle into a 16-word queue and adds it
into ``SUM[fl_bank]`` at ``{chan, tap}`` with 24-bit wrapping, or writes it
when ``fl_first`` is set. When the last word of an epoch flush is written it
raises a dump event ``{chan, bank}`` for the loop, the fit and the monitors.
It serves reads of the completed bank to the loop and the fit.

Loop unit
---------

For each dump, in dump order, with tap sums ``I_k, Q_k``, prompt ``c``,
early ``e = c - q`` and late ``l = c + q`` where ``q = (TAPS-1) >> 2``:

.. code-block:: text

   ep  = (I_c < 0) ? -Q_c : Q_c
   if valid: cross = ip*Q_c - qp*I_c ; dot = ip*I_c + qp*Q_c
             ef = (dot < 0) ? -cross : cross
   else:     ef = 0
   ed  = (|I_e| + |Q_e|) - (|I_l| + |Q_l|)
   u(x, k) = 0 if k == 0 else x >>> k
   freq_int'  = wrap32(freq_int + u(ep, pll_k2) + u(ef, fll_k))
   carr_freq' = wrap32(freq_int' + u(ep, pll_k1))
   code_base' = wrap32(code_base - u(ed, dll_k2))
   code_rate' = wrap32(code_base' - u(ed, dll_k1))

and it writes CTX words 3, 4 and 5 (``valid`` = 1, ``ip = I_c``,
``qp = Q_c``). It needs at most 256 cycles per dump, so a new rate is in
place before the channel's next slot, in the next block.

Fit unit
--------

The fit queue holds ``{chan, bank}`` in dump order. Per channel the unit
reads the TAPS sums and FITST word 0, runs ``fit_iters`` Gauss-Newton
iterations, writes FITST word 0 and passes ``d1`` and ``d2`` to the
observable unit. Two channels are interleaved so that one's solve overlaps
the other's shape reads.

Measurement: ``y_k = sign(I_c) * I_k``. With ``m = max |y_k|`` and
``s = max(0, bitlen(m) - 14)``, ``y_k = y_k >>> s``.

Tap positions in 2^-14 chip:
``tau_k = round_half_away((k - c) * 2^15 / (TAPS-1))``.

Shape lookup for tap k and ray r (delay ``d_r`` in 2^-14 chip):

.. code-block:: text

   pos = tau_k - d_r ; i = (pos >>> 7) + 256 ; f = pos & 127
   if 0 <= i <= 510: v0 = T[i] ; v1 = T[i+1]
                     g = v1 - v0 ; v = v0 + ((g * f) >>> 7)
   else:             g = 0 ; v = 0

Each lookup reads two table entries, so an iteration takes 4 x TAPS reads.
Note that ``d`` is an offset in code phase, so a reflection, which arrives
later, has a lower code phase than the direct ray and ``d2 < d1``.

Iteration, with parameters ``a1, a2`` (16-bit) and ``d1, d2`` (16-bit):

.. code-block:: text

   m_k = (a1*v1_k + a2*v2_k) >>> 14 ; r_k = y_k - m_k
   J_k = [ v1_k, -((a1*g1_k) >>> 14), v2_k, -((a2*g2_k) >>> 14) ]
   A_ij = sum_k J_k[i]*J_k[j]  (i <= j) ; b_i = sum_k J_k[i]*r_k
   n = max(0, bitlen(max(A_00, A_11, A_22, A_33, |b_0|, |b_1|, |b_2|, |b_3|)) - 23)
   A_ij = A_ij >>> n ; b_i = b_i >>> n
   S = [14, 7, 14, 7]
   for i in 0..3:
       num = b_i - sum_{j<i} ((A_ji * D_j) >>> S_j)
       D_i = div(num, A_ii, S_i) >>> fit_damp
   a1 += D_0 ; d1 += D_1 ; a2 += D_2 ; d2 += D_3   (each saturated to 16 bits)

``div(x, a, s)`` is 0 for ``a <= 0``. Otherwise with ``e = bitlen(a) - 1``,
the mantissa ``mt = a >> (e - 7)`` (or ``a << (7 - e)`` for e < 7) lies in
128..255, ``R = floor(2^15 / mt)``, and the result is
``(x * R) >>> (e + 8 - s)``, a left shift where that count is negative,
saturated to 16 bits.

Budget: at TAPS = 9 a pair of channels advances one iteration in about
36 + 5 + 40 = 81 cycles, so a channel takes F = 8 x 81 / 2 + 40 = 364 cycles
at 8 iterations. With all 16 epochs in one block the first dump leads the
last by about 3,585 cycles, and the last fit ends 16 x 364 - 3,585 = 2,239
cycles after the last dump, against the host's limit of 4,800.

Observable unit
---------------

On ``ep_valid`` the unit stores the snapshot in SMST words 3 to 5. When the
fit of that channel is done it reads SMST words 0 to 5 and computes, with
L, ``R0`` and ``K`` of the band (L1: 1,023, round(0.025575 * 2^32),
round(2^24 / 1540); L5: 10,230, round(0.25575 * 2^32), round(2^24 / 115)):

.. code-block:: text

   p_raw    = wrap32((chip << 16) + (code_frac >> 16) + (d1 << 2))
   restart  = ep_first or not valid
   dT       = (seconds - prev_seconds) * 40,000,000 + (sample - prev_sample)
   dPhi     = (phase - prev_phase) >>> 16                  (48-bit signed)
   p_pred   = wrap32(p_smooth + ((dT * R0) >> 16) - (L << 16) + ((dPhi * K) >>> 24))
   p_smooth = p_raw if restart else wrap32(p_pred + ((p_raw - p_pred) >>> hatch_shift))

It writes SMST words 0 to 2 with the new phase, ``p_smooth`` with
``valid`` = 1, and the snapshot time, and then writes the record into the
output FIFO. A record whose 6 words don't fit is dropped and counted.

Output
------

``out_clk`` toggles on every core cycle while the core is out of reset. A
byte is launched on each core edge at which ``out_clk`` falls, so it is
stable for one core period either side of the host's rising edge. Records
leave back to back while the FIFO holds them.

Monitors
--------

=================== ==================================================================
Figure              Measured from, to
=================== ==================================================================
read latency        E0 of the marked address to E7, per buffer
block cycles        ``blk_start`` to the last flush word of the block
fit window          the last dump before the fit unit next goes idle, to that moment
record window       the last dump before the output next goes idle, to the last
                    record byte on the port
=================== ==================================================================

The testbench reads these through the ring and fails when the read latency
is over 7 or differs between buffers, the fit window is over 4,800, the
record window over 6,000 or the block time over 6,144 cycles.

Test plan
---------

Test modes
~~~~~~~~~~

Besides the functional mode, two test modes are timed. In shift
(``test_mode`` = 1, ``scan_en`` = 1) every flop runs on ``clk_scan`` and only
the chains move. In capture (``test_mode`` = 1, ``scan_en`` = 0) every domain
is on ``clk_scan`` as well, so the paths between the core, IF and ring
domains become single-clock paths that neither the functional nor the shift
timing checks for hold. A capture-mode timing run with these settings must
meet setup and hold on every path, crossings included, before scan patterns
are used. It is built together with the scan chains.
