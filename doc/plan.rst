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

* ``capture_run`` = 0 holds the IF domain in reset. When it returns to 1,
  the core passes it to the IF reset synchronizer only once the engine has
  no block in progress, because the restarted capture writes half 0 from
  word 0 and the engine may still be reading half 0 (see Capture). The IF
  domain returns a synchronized ``if_ready`` flag to the core. The core
  ignores every IF event while its copy of ``if_ready`` is 0, and when it
  rises the core sends the IF settings again. The settings receiver runs on
  ``rst_n`` alone, so the PPS settings and a pending time set are kept
  through the IF reset.
* ``core_reset`` = 1 resets the core units (engine, sum, context, loop, fit,
  observable, output). It does not reset the ring's core side: the
  configuration registers, the toggle senders towards the IF and ring domains
  with their held data, and the status responder stay on ``rst_n`` alone, so
  status reads keep working during a core reset. A core reset or a capture
  stop loses the tracking of every channel left enabled, so the host sets each
  one up again after it. The memories' host ports grant a write without
  looking at reset, so an indirect write must not reach them until the units
  are out of reset. Its request is gated both by ``core_reset`` in the
  configuration word and by the synchronized unit reset, which falls two
  cycles later. A write carried by the latch that sets ``core_reset`` therefore
  waits, and is made once the reset has ended.

Every toggle receiver loads its previous-value flop from its synchronized
input while its own domain is in reset, so a reset of one side never creates
an event. Senders are reset only by ``rst_n``, which resets both sides.

Minimum lengths: ``rst_n`` must stay low for 4 periods of the slowest running
clock (400 ns with the ring clock at 10 MHz; ``ring_clk`` may be stopped
while ``rst_n`` is low). ``core_reset`` acts from one accepted latch to the next, so its
length is at least one ring transfer (257 ring clocks), which is far more
than the 16 core cycles that clear every core pipeline. ``capture_run`` = 0
likewise lasts at least one ring transfer, well over the 3 ``if_clk`` edges
needed. The IF reset itself can last longer, until the engine's block ends.
A block that starts just after the stop keeps the engine for at most 4,352
cycles and its last flush, about 37 us, so after the shortest stop of one
transfer (25.7 us) the restart waits up to about 11 us.

In test mode every domain's reset is ``rst_n`` alone: the synchronizers are
bypassed and ``capture_run`` and ``core_reset`` are gated off, so a shift
pattern passing through those flops never resets a chain.

Capture
-------

The pad register captures ``if_data`` on each ``if_clk`` rising edge. The
receiver time base counts the samples: ``sample`` runs 0 to 39,999,999 and
then increments ``seconds``, which runs 0 to 604,799 and then wraps. The
IF reset clears both. A time set loads them on the next sample. Each change
of ``time_set_go`` sets a pending flag in the IF domain together with the
time, and only the load clears it. Sets latched while the IF domain is in
reset therefore wait there, and the last of them loads on the first sample
of the capture.

Samples are packed 8 to a 32-bit word, sample j of a word at bits
[4j+3:4j] as {I[1:0], Q[1:0]}, sample 0 first. The L1 word goes to SB_L1 and
the L5 word to SB_L5 at the same address. Words 0 to 255 form half 0 and
256 to 511 half 1. Capture begins with the sample taken at the second
``if_clk`` edge after the IF reset ends. That sample has receiver time 0, or
the time of a pending set, and it starts word 0 of half 0, so block k after
capture start holds samples 2048k to 2048k + 2047 of the capture. When a half
is complete the capture unit holds its start time and flips the half toggle,
which the core synchronizes. The core then pulses ``blk_start`` with that
half and its time.

A restarted capture begins in the same way, at word 0 of half 0. Its IF
reset ends within three ``if_clk`` edges of the later of two events:
``capture_run`` = 1 reaching the core from its latch, and the end of the
engine's block (``busy`` falling). The capture therefore writes half 0 only
when the engine has finished reading it. For example, with a stop 0.3 us
into a block of half 0 and the restart latched one transfer later, the
engine reads half 0 until about 36 us into the block, and the capture starts
writing it after that, about 10 us after the restart latch.

The time mark input passes a two-flop synchronizer. On its rising edge the
receiver time of the sample being captured is held and a toggle crosses to
the core, which keeps the newest stamp and a count. The stamp is the time of
the sample captured on the second ``if_clk`` rising edge after ``tmark``
rises, or the third when ``tmark`` rises within the synchronizer's setup time.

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

``gbb_sum`` takes one flush word per cycle into a queue and adds it into
``SUM[fl_bank]`` at ``{chan, tap}`` with 24-bit wrapping, or writes it when
``fl_first`` is set. The queue holds the power of two above TAPS, 8 words at
TAPS = 7. Its worst case is an epoch flush in the last word of a slot, the
end-of-slot flush right behind it and an epoch flush in the first word of the
next slot, 21 words in a row. The second of these is always written rather
than added, and the unit issues at least one word every two cycles, so the
queue peaks at 5 words besides its head and spare registers. When the last word of an epoch flush is written it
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

One sequential multiplier forms the four products. The dot product comes
first, and the two cross terms are then accumulated with both signs turned
when the dot product is negative, so the accumulator ends on ``ef`` and no
separate negation follows it. The magnitude sums of the early and late words
are formed with one adder each, from the inverted words and their sign bits.

Fit unit
--------

The fit queue holds ``{chan, bank}`` in dump order. Per channel the unit
reads the TAPS sums twice (once for ``m`` and the sign of ``I_c``, once to
keep each ``y_k``) and FITST word 0, runs ``fit_iters`` Gauss-Newton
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
   A_ij = sum_k J_k[i]*J_k[j] ; b_i = sum_k J_k[i]*r_k

The step D solves A (D / 2^S) = b with S = [14, 7, 14, 7], since the
columns of J are the model's slopes per 2^-14 of amplitude and per 2^-7 chip
of delay. The solver first scales the system so that every diagonal lies
between 2^14 and 2^16, then eliminates in the order of the columns, a1, d1,
a2, d2 (pivots 0 to 3), substitutes back and updates the parameters:

.. code-block:: text

   h_i = (bitlen(A_ii) + 1) >> 1
   g   = max(-8, max_i(bitlen(b_i < 0 ? ~b_i : b_i) - h_i))
   h_i = max(h_i, max_j(h_j) - 10)
   W_ij = A_ij * 2^(16 - h_i - h_j) ; c_i = b_i * 2^(16 - h_i - g)
          (i <= j, floored where the count is negative)
   for k in 0..3:
       (R, e) = recip(W_kk)
       for i in k+1..3:
           l = sat18((W_ki * R) >>> (e - 5))
           for j in i..3: W_ij = wrap18(W_ij - ((l * W_kj) >>> 13))
           c_i = sat22(c_i - ((l * c_k) >>> 13))
           W_ki = l
       c_k = sat22((c_k * R) >>> (e - 6))
   for k in 2, 1, 0:
       for j in 3 down to k+1: c_k = sat22(c_k - ((W_kj * c_j) >>> 13))
   E_i = sat16(c_i * 2^(S_i + g - h_i - 14))     (floored)
   E_1 = clamp(E_1, -512, 512) ; E_3 = clamp(E_3, -512, 512)
   D_i = E_i >>> fit_damp
   if R of pivot 2 is 0: d2 = sat16(d1 - o)    (d1 before its update)
   else:                 d2 = sat16(d2 + D_3)
   a1 = sat16(a1 + D_0) ; d1 = sat14(d1 + D_1) ; a2 = sat16(a2 + D_2)

``recip(x)`` is (0, 0) for x < 2^9. Otherwise ``e = bitlen(x) - 1`` and
``R = floor(2^15 / (x >> (e - 7)))``, the table value of the 8-bit mantissa,
so that ``R * 2^-(e+8)`` is 1/x to within 1/128. ``satN`` saturates to the
N-bit two's complement range, and ``o = round_half_away(3 * 2^14 / (TAPS-1))``
is 1.5 tap spacings (8,192 at TAPS = 7). ``l`` carries 13 fraction bits and
``c`` ends with 14, in the scaled units. With R = 0 the factors and ``c_k``
are 0, so a pivot below 2^9 leaves its parameter unchanged in that iteration
and reduces no other row. Every product is exact before its shift, and the
vector's saturation makes the order of its updates part of the rule.

With a piecewise-linear shape such as the triangle, two rays whose peaks and
feet fall between the same pair of taps give nearly dependent columns, and
the order of elimination decides which parameter gives way. Since d1 is
eliminated right after a1, the direct ray's delay stays determined and takes
the step that the taps call for, while the reflection's amplitude is the
pivot that drops below 2^9. A dropped a2 pivot means that the taps cannot
tell the reflection from the direct ray, so we move d2 to 1.5 tap spacings
behind d1, where its column is independent of the direct ray's, and the next
iteration fits the reflection afresh or lets its amplitude fall away. The
limit of 512 (1/32 chip) on a delay step keeps a poorly determined step from
throwing a ray out of its tap interval, and eight iterations can still move
a delay by a quarter chip per epoch. d1 saturates at half a chip, which
leaves room for the largest offset at which the DLL holds the direct ray
beside a reflection (0.41 chip for a reflection of 0.9 amplitude 1 chip late
at TAPS = 9). Much further out the direct ray leaves the taps, its columns
are zero, and d1 would stay there once a signal returns. The limit on ``h``
keeps a column that is over 2^20 weaker than the strongest from being scaled
up. The floored reciprocal solves a system whose pivots are up to 1/128
larger, which only shortens a step.

The accuracy of the fit is given for two kinds of input, with ``fit_iters``
8 and ``fit_damp`` 0, as the largest error of d1 in every fit from the tenth
on. With the tracking loops closed, the DLL holds the direct ray where its
early and late taps balance, which beside a reflection is off the code
phase. We model this with the stored triangle itself: the tap sums are
``round(3000 * (T(tau_k - d) + r * T(tau_k - d + x)))`` with ``T`` the
triangle of height 1 and half-width 1 chip, a reflection of amplitude r
arriving x chip later, and the direct ray at the balance point d. The
reflections are 0.5 at 0.4 chip, 0.3 at 0.6 and 0.2 at 0.3 (d = 2,185, 1,638
and 819 at TAPS = 7), and a fourth case has the direct ray alone, placed 0.05
chip (819) off the code phase. Every case runs from the two starts
{a1, a2, d1, d2} = {16384, 1024, 0, -3000} and {16384, 0, 0, -6554}.

With the loops open, take the triangle of 16,384 at entry 256 falling to 0
at entries 128 and 384 in SHAPE, and one L1 channel on a noiseless signal:
the direct ray, a reflection of half its amplitude 0.4 chip later, carrier
frequency 0 and phase 0.02 cycle. The context holds the direct ray's code
phase and rate, every loop shift is 0, and FITST word 0 starts at a1 16,384,
a2 1,024, d1 0, d2 -3,000. Both rays then lie in one tap interval, and
``p_raw`` is within 0.08 chip (1,310) of the direct ray in every record from
the tenth on. The reflections of 0.3 of the amplitude 0.6 chip late and of 0.2
of it 0.3 chip late are run in the same way.

====================================== ======= =================
Input                                  Model   Limit
====================================== ======= =================
Loops closed, TAPS = 7                 198     327 (0.02 chip)
Loops closed, TAPS = 9 and 11          931     983 (0.06 chip)
Loops open, 0.5 at 0.4 chip            1,169   1,310 (0.08 chip)
Loops open, 0.3 at 0.6 and 0.2 at 0.3  1,528   1,638 (0.10 chip)
====================================== ======= =================

Errors are in units of 2^-14 chip. The open-loop figures are larger because
the tap sums of a 2-bit signal do not have the shape of the stored triangle.
The quantizer clips the sum of the two rays, and against the triangle the
least-squares residual of the half-amplitude example's tap sums is about a
fifth lower at d1 = -1,250 than at d1 = 0 and nearly flat in between, so a
solve that minimizes it settles there. Even tap sums that are exactly two
triangles leave d1 open by up to about 0.1 chip here: while no peak or foot
crosses a tap, the seven taps are met exactly along a line of solutions from
{d1, d2, a2 / a1} = {0, -0.4 chip, 0.5} to about {-0.1, -0.67 chip, 0.06},
and the fit stops where it meets that line. The testbench's case of exact
triangles is 1,272 off at its tenth record. The worst closed-loop case at
TAPS = 9 is the reflection of 0.2 at 0.3 chip from the start with a2 = 0.

Without a signal the fit follows the noise, so d1 soon reaches its limit of
half a chip and d2 wanders until the a2 pivot drops. Because d1 stays on the
taps, the fit finds the direct ray again when the signal returns, more slowly
than from a fresh start (typically within ten to twenty epochs).

A pass of the shape reader begins with one lead-in slot. In each slot the
position of the next slot's tap and ray is computed and registered, and the
index, range check and word address of the read follow from that register in
the next cycle. The delay of that ray is picked one slot earlier still. A
pass therefore takes 5 x TAPS + 1 cycles (36 at TAPS = 7), and passes start
at least max(5 x TAPS + 1, 49) cycles apart, since the solver takes a new
start 49 cycles after its last one. Each of the three lane
products of the normal equations is formed in two halves, the left operand
times the upper 9 and the lower 10 bits of the right one, which are
registered and added in the next stage. The halves take the place of the
registered operands, so the lanes keep their latency. The operand selects
that join two phases are registered a cycle ahead, apart from the phase bits
that select the accumulators.

The solver copies the 14 sums in steps 2 to 6 of its run, one phase of the
three lanes per step, before the next pass overwrites them. Phase 4 is
copied second, because the first factor needs A01 in step 5, and its sums
are complete from step 2 on. The exponents
``h``, limited, and the larger length of ``b`` less its own ``h`` in each
pair of rows are registered in the start cycle, ``g`` in step 2, and each
lane shifts its entry by the sum of two exponents. The length of a negative
``b`` is that of ``~b``, so that no negation stands in front of its register, and ``g``
takes the exponents before their limit, so that the limit and the lengths
of ``b`` are formed side by side. Using the smaller exponent only makes a
limited row of ``c`` smaller.
The 32 products of the solve share one 22 x 18 multiplier with four stages:
the operands are picked and registered, the left operand times the signed
upper 9 and the unsigned lower 9 bits of the right one is registered, the
halves are added and shifted, and the result is saturated or subtracted and
written back. A
factor is passed straight from the result stage to the operand of the
diagonal update that needs it, in the cycle in which it replaces the entry
that this update reads. The reciprocal takes two stages of its own, the
pivot's exponent and mantissa and then the table, so a pivot is read two
steps before its first product. The elimination issues in steps 5 to 33 and
the back substitution in steps 37 to 45, and the steps leave in the order
d2, a2, d1, a1 in steps 37, 41, 45 and 49, each with its shift count
registered a step ahead. The a2 pivot's reciprocal is looked up in step 22.
When it is 0, the d2 step carries -o and is added to d1, which is still the
iteration's own value since d1 is written two steps later. Each parameter
update takes three cycles after its ``D_i``: the parameter is picked, the
saturated sum is registered, and it is written back. The context goes back
to the shape reader once d1 is written, two cycles after the d1 step,
because a pass takes both delays at its start but picks a1 only 8 cycles
later, after its write. After its last iteration the context waits for the
write of a1 and then stores FITST word 0.

Budget: each context loops from one pass of the shape reader to its next.
The loop takes the pass of 5 x TAPS + 1 slots, 15 cycles of pipeline from
the last read to the complete sums, and 48 cycles for the solve up to the
write of d1 and the change of state. At TAPS = 7 that is 36 + 15 + 48 = 99
cycles, one more than the 98 at which the solver's spacing of 49 cycles
would let the two contexts' passes repeat, so the context's own chain sets
the loop at every TAPS (109 and 119 cycles at TAPS = 9 and 11). The two
contexts run their loops side by side, and the last iteration adds 4 cycles
for the write of a1, so a channel takes F = 8 x 99 / 2 + 40 + 4 = 440
cycles at 8 iterations. With all 16
epochs in one block the first dump leads the last by about 3,585 cycles,
and the last fit ends 16 x 440 - 3,585 = 3,455 cycles after the last dump,
against the host's limit of 4,800.

==== ============ ========== ==========
TAPS Context loop F (cycles) Fit window
==== ============ ========== ==========
7    99           440        3,455
9    109          480        4,095
11   119          520        4,735
==== ============ ========== ==========

By the schedule every TAPS that the architecture accepts fits, TAPS = 11
with 65 cycles of margin, TAPS = 9 with 705 and TAPS = 7 with 1,345. The
schedule counts 40 cycles of loading per channel at every TAPS and leaves
out any wait of the fit's reads on the sum port, both of which weigh more
as TAPS grows. The testbench's workload measures a fit window of 3,245
cycles at TAPS = 7. On a copy of the design built at TAPS = 11 it measures
4,671 cycles, about 120 over the schedule for the same dumps, so at
TAPS = 11 the table's figure is an estimate rather than a bound.

Observable unit
---------------

On ``ep_valid`` the unit stores the snapshot in SMST words 3 to 5, together
with the epoch's sample count. When the fit of that channel is done it reads
SMST words 0 to 5 and computes, with L, ``R0`` and ``K`` of the band (L1:
1,023, round(0.025575 * 2^32), round(2^24 / 1540); L5: 10,230,
round(0.25575 * 2^32), round(2^24 / 115)):

.. code-block:: text

   p_raw    = wrap32((chip << 16) + (code_frac >> 16) + (d1 << 2))
   dT       = wrap18(count - prev_count)                   (18-bit signed)
   restart  = ep_first or not valid or dT < 0
   dPhi     = (phase - prev_phase) >>> 16                  (48-bit signed)
   p_pred   = wrap32(p_smooth + ((dT * R0) >>> 16) - (L << 16) + ((dPhi * K) >>> 24))
   p_smooth = p_raw if restart else wrap32(p_pred + (wrap32(p_raw - p_pred) >>> hatch_shift))

The prediction needs the number of samples between the channel's two epochs,
about 40,000, and the receiver time can't give it, because the week wrap and
a time set move the time by any amount between two epochs. We therefore keep
an 18-bit count of the samples in the blocks that the engine has taken. The
unit adds one to a 7-bit block counter whenever the engine's ``busy`` rises,
which it does once for every block the engine takes. An epoch's ``count`` is
that counter times 2,048 plus 8 w for a dump boundary after word w (8 (w + 1)
samples into the block), modulo 2^18. Only differences of counts are used, so
the origin and the constant 8 don't matter.

The unit finds w when it writes SMST word 5, from sample bits 10:3 of
``ep_time`` and of ``blk_time``. Every dump of a block comes at least about
1,780 cycles before the next ``blk_start`` (see below), so ``blk_time`` and the
block counter still belong to the epoch's block then. w is
``ep_time[10:3] + ~blk_time[10:3]`` modulo 256, plus 64 when the second has
wrapped in between, which is the case when the epoch's sample is below 2,048
and the block's is not. The second holds 40,000,000 samples, which is 64
modulo 256 in units of 8. For example, a block that starts at sample
39,999,000 with its boundary after word 200 has its epoch at sample 608 of
the next second. Bits 10:3 are 76 and 195, and 76 + 60 + 64 = 200.

``dT`` is read as a signed 18-bit number, which holds epochs up to 131,071
samples (3.3 ms) apart, more than three code periods of either band. A ``dT``
that reads negative restarts the filter, as a first epoch does. That is the
case for epochs 131,072 to 262,143 samples apart, which an active channel
gets only at a code rate below 0.3 of the nominal one. Epochs 262,144
samples (6.6 ms) or more apart, below 0.15 of the nominal rate, are taken
modulo 2^18 and can give a wrong prediction, whose error then decays by
``1 - 2^-hatch_shift`` per epoch. The count restarts when the core units
leave reset, and it misses the samples that pass while capture is stopped,
so the host sets up again a channel that it keeps enabled across a capture
stop. A block that the engine drops (``overrun_count``) is not counted
either. The snapshots that the engine takes after the dropped block's
``blk_start`` find w against that block's start time, which gives the same w
unless a time set or a second wrap came between the two block starts.

The count costs the unit its 7-bit block counter and one flop for the rise
of ``busy``, and no register of its own in the snapshot or the sequence.
This keeps the die within its scan chains (see Scan). In the flow's
synthesis the unit has 511 flops, and the two levels have 9,556 of the
9,600 that 8 chains of 1,200 hold.

It writes SMST words 0 to 2 with the new phase, ``p_smooth`` with
``valid`` = 1, and the snapshot's count, and then writes the record into the
output FIFO. A record whose 6 words don't fit is dropped and counted.

The sequence takes 45 steps after the fit result is taken, one SMST access
at most per step, and read data arrive 3 steps after the read. It reads word
5 first after the phases, so that ``dT`` times ``R0`` follows ``dPhi`` times
``K`` straight away on the one multiplier. Both operands of the phase and
count differences are registered before they are subtracted, because the
read data come from the SRAM's station register too late for a wide subtract
in the step in which they arrive. The new count waits in the low bits of the
receiver-time register until word 4 arrives, and the old count is taken
into the multiplier's operand register in the last step of dPhi times
``K``, in which the Booth digit is zero. The borrow of the low half of the
phase difference is registered as the old word arrives, so that subtract's
carry runs through half of its bits. The 18-bit count difference is
subtracted in one step, and its sign goes into ``restart``. The steps that
add into ``p_smooth`` are decoded one step ahead. The snapshot's count is
formed as word 5 is written, from the partition's held ``ep_time``. The
testbench's workload measures a record window of 3,340 cycles.

With the pop of the fit result, a record takes 46 cycles in the unit. The
solver takes passes at least 49 cycles apart, so two fits end at least 49
cycles apart, a result never waits for the record before it, and the unit
ends 46 cycles after the last fit. The last record byte then leaves at most
about 4,800 + 46 + 48 + 20 = 4,914 cycles after the last dump, with 48
cycles for the 24 bytes and 20 for the FIFO and the serializer. That is
inside the host's 6,000 cycles.

A channel made inactive at a block start can still owe the record of its
epoch in the block before, and the unit then reads and writes that channel's
SMST rows after the host may write them. The unit marks a record as owed
from ``ep_valid`` until its write of SMST word 1, and holds an indirect
write to any SMST row of a channel with a record owed until that write has
been made. A snapshot whose dump the dump queue refuses owes nothing. The
last dump of a block comes at least about 1,780 cycles before the next block
start (6,144 less the engine's 4,352 and a few cycles in the sum unit), and
the fit ends at most 4,735 cycles after it (TAPS = 11 in the fit budget), so
the wait ends at most about 4,735 + 46 - 1,780 = 3,001 cycles (25.0 us)
after the block start at which the channel became inactive. The write was
latched after that block start, and a ring transfer takes 25.7 us, so the
write has been made before the host can latch the next one, and no write is
refused because of the wait. The fit at TAPS = 11 runs about 120 cycles past
the schedule (see Fit unit), but the tightest dumps, in 256-cycle slots,
leave the next block start about 256 cycles later than 1,780, so the bound
holds there too. Other host writes to SMST take the first cycle
in which neither the sequence nor a snapshot uses the port, outside the
first five steps, in which the old phase waits in the write data register.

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
block cycles        ``blk_start`` to the last flush word of the block, or to the
                    end of the last slot when no channel is active; the latency
                    markers run in every block
fit window          the last dump before the fit unit next goes idle, to that moment
record window       the last dump before the output next goes idle, to the last
                    record byte on the port
=================== ==================================================================

The testbench reads these through the ring and fails when the read latency
is over 7 or differs between buffers, the fit window is over 4,800, the
record window over 6,000 or the block time over 6,144 cycles.

Sizing
------

TAPS may be 7 to 11 and is chosen so that the cell count of both levels
comes nearest to the planned 31,500. Every TAPS is far above that, so TAPS is
7. The table gives the counts of synthesis alone (flow/synth.tcl, no
placement) on commit 0794b12, with TAPS changed in ``gbb_pkg.sv`` for the
rows of 9 and 11. "All cells" counts every cell, including the buffers and
tie cells that synthesis inserts, and "logic cells" leaves those out.

==== ========= ========= =========== ======
TAPS Level     All cells Logic cells Flops
==== ========= ========= =========== ======
7    partition 19,852    19,128      2,676
7    top       93,507    50,293      6,692
7    both      113,359   69,421      9,368
9    partition 20,774    20,002      2,968
9    top       96,287    51,812      7,245
9    both      117,061   71,814      10,213
11   partition 24,370    23,462      3,260
11   top       97,226    52,388      7,310
11   both      121,596   75,850      10,570
==== ========= ========= =========== ======

The flop count is what the scan chains have to hold (see Scan). At TAPS = 7
the RTL of commit a18b51a had 10,777 flops (2,743 and 8,034), over the 9,600
that 8 chains of 1,200 allow, and the units were reworked to drop
registers that duplicated others or were wider than their arithmetic needs.

Floorplan
---------

The core is an L. Its northeast corner, 35% of the core's width and 35% of
its height, holds no rows, no cells and no signal wires, because the next
revision puts the front-end ADC there. The notch is a hard placement blockage
with Metal1 to Metal5 obstructions, and the rows under it are cut back to its
west edge. flow/floorplan_havre_gbb.tcl sets the outline below as constants
(run r13's sizing, kept from commit b589291 on) and finds each macro by
master and instance name. The figures are from the floorplan log of the
release run r22 (commit 109956b, release 1.1), built from an empty folder;
its logs equal those of r21, r20, r19 and r18.

Core size
~~~~~~~~~

The L holds the standard cells of both levels and the SRAMs at 52% flat
utilization. Flops count at the size of their scan twins, since scan
replacement follows the floorplan.

=========================== ========================= =========================================
Quantity                    Run r22                   Rule
=========================== ========================= =========================================
Top-level standard cells    822,166 um2               synthesized, flops at scan size
Partition standard cells    341,401 um2               from the partition's floorplan
SRAMs                       864,118 um2               nine macros
L area                      3,903,761 um2             fixed outline (r13: sum / 0.52, rounded)
Core bounding box           2,581.92 x 1,723.68 um    fixed (r13: width 1.5 x height, sites, rows)
Core origin                 (360.00, 362.88)          pad ring, 40 um gap, whole sites and rows
Notch                       from (2,038.08, 1,481.76) 65% of width and height, whole sites and rows
Die                         3,302 x 2,447 um          core, 40 um gap and 320 um of pad ring
Flat utilization            51.9%                     at the fixed outline, 52% within one point
East pad row below notch    1,160.8 um                at least 14 pads of 80 um
=========================== ========================= =========================================

The outline comes from run r13, which sized the core from the RTL after the
freeze's two changes with a report's reason (the register merge and the
registered fit update): 822,166 um2 of top-level cells, with the same
partition and SRAMs, gave an L of 3,903,761 um2 at 51.9%. Run r11 (commit
9df2190), before those changes, had sized 825,811 um2 of top-level cells
into a core of 2,584.32 x 1,723.68 um, a notch from (2,040.00, 1,481.76) and
a die of 3,305 x 2,447 um at 52.0%.

From commit b589291 on, the outline is fixed at r13's figures: the
floorplan scripts set the die, core, notch and partition outline as
constants and no longer size them from the cell area, so that a later
change cannot move the die. check_floorplan compares the outline with them
and reports the flat utilization at the fixed outline, which must stay
within one point of 52%. The die's 3,302 x 2,447 um and the partition's
716.16 x 858.06 um are also goals of the locked limits (die_area_um2).

For example, (822,166 + 341,401 + 864,118) / 0.52 gives 3,899,394 um2 for
the L. The L is 1 - 0.35 x 0.35 = 87.75% of its bounding box, so the box is
4,443,754 um2, which is 2,581.8 x 1,721.2 um at a width of 1.5 times the
height. Rounding up to the 0.48 um site and the 3.78 um row (456 rows) and
putting the notch on whole sites and rows gives an L of 3,903,761 um2 and
51.9%. The width must also hold the middle row (partition, CTX and OFIFO with
their channels) and the south row, and the height the two sample buffers,
the partition and two 100 um station channels. At this outline the area sets
both.

The pads are 80 x 180 um, 140 um inside the die edge, with a 40 um gap to the
core for the core ring. The 14 east signal pads must fit below the notch line,
so the south gap grows when the core edge below the notch is shorter than
14 x 80 um. In r22 that edge is 1,160.8 um and the gap stays at 40 um
(42.88 um on the row grid). Havre-GBB pad list gives every pad's position.

Earlier runs had more cells: run r4 (commit 2f24aec, TAPS 9 and the RTL
before the flop cuts) sized a die of 3,400 x 2,511 um from 942,699 um2 of
top-level and 376,258 um2 of partition cells.

Macros
~~~~~~

Every SRAM is a kit strip with its pins on one long edge. They are placed R0
(pins on the bottom edge) or MX (pins on the top edge), never rotated, with
the pin edge toward the logic that uses it. Positions are the lower left
corner in die coordinates from the floorplan of run r22 (commit 109956b).

============= ========== ===================== ====== ===================================================
Instance      Macro      Lower left (um)       Orient Reason
============= ========== ===================== ====== ===================================================
``u_sb_l1``   2P 512x32  (360.00, 1,866.79)    R0     north arm's top edge, pins down to the partition
``u_sb_l5``   2P 512x32  (360.00, 362.88)      MX     south edge below SB_L1, pins up to the partition
``u_corr``    partition  (440.00, 797.58)      R0     centred between the two sample buffers' pin edges
``u_sum0``    1P 256x48  (1,085.49, 362.88)    MX     south edge beside SB_L5, pins up to ``gbb_sum``
``u_sum1``    1P 256x48  (1,721.97, 362.88)    MX     beside SUM0, pins up
``u_shape``   1P 512x16  (2,705.12, 362.88)    MX     southeast corner, pins up to the fit unit
``u_ctx``     1P 256x64  (1,087.49, 1,967.78)  R0     north arm's top edge beside SB_L1, pins down (see below)
``u_ofifo``   2P 256x32  (2,239.09, 1,344.79)  R0     east edge under the notch line, beside the output pads
``u_fitst``   1P 256x64  (2,157.44, 760.73)    MX     east edge, pins up into the fit channel
``u_smst``    1P 256x64  (2,157.44, 1,019.51)  MX     east edge above the fit channel, pins up under OFIFO
============= ========== ===================== ====== ===================================================

CTX first sat east of the partition under the notch line. Because the strips
block Metal1 to Metal4 and Metal5 runs east-west, its 784.5 um wall left the
north-south routes of the north arm only the channels at its ends, and the
die's global routing did not converge (run r4). At the north arm's top edge
nothing has to cross it, and global routing converged with no overflow
(run r6).

The partition's north edge is 211.15 um below SB_L1's pin edge and its south
edge 214.93 um above SB_L5's (r22; r11 had the two the other way round). The
two differ by one row because the partition sits on the row grid. Each sample buffer read bus therefore has the same
single station, and the read latency is 7 for both.

Every macro has a 20 um halo, a placement blockage with no rows under it, and
rows left shorter than 30 um between macros are removed because they would
get no strap. Neighbouring macros in a row are at least 40 um apart, so a
channel holds two halos. The fit and observable logic sits in a 140 um
channel between FITST and SMST, and the partition is 80 um from the west core
edge. Over the
partition the top keeps Metal1 to Metal4 for the partition's own wiring, with
obstructions that leave a 1 um band at its edge for the pins, so top-level
wires cross it on Metal5 only.

Partition outline
~~~~~~~~~~~~~~~~~

The partition is sized for about 60% density once placed. Its outline
has been fixed at run r11's 716.16 x 858.06 um since commit b589291; before
that, flow/floorplan_gbb_corr.tcl sized its core so that the synthesized cell area
(flops at scan size, one tie cell per tied pin) fills 58% of it, with a
height of 1.2 times the width, and adds a margin of 16 sites and two rows on
each side. The clock tree, hold cells and repair then
add several points, as the figures below show. The SB_L1 pins are on the
north edge, the SB_L5 pins on the south edge and all others on the east
edge, on Metal2 to Metal4.

=========================== ===================== ===========================
Figure                      Run r22               Log
=========================== ===================== ===========================
Cell area at sizing         341,401 um2           partition floorplan
Outline                     716.16 x 858.06 um    partition floorplan
Placed                      357,667 um2, 61%      partition placement
After clock tree and repair 391,843 um2, 66%      partition clock tree
Final                       392,536 um2, 66%      partition final stage
=========================== ===================== ===========================

The percentages are over the partition's core area. The flow's floorplan
check allows at most 68%. Run r4 (TAPS 9) had a 750.72 x 899.64 um outline
at 67% after the tree, and its global routing stopped with congestion
(GRT-0116, total overflow 583); the port buffers placed before placement
cured that from run r5 on, and r11 routed with no overflow.

Utilization
~~~~~~~~~~~

Utilization is counted flat: the standard-cell area of both levels plus the
SRAM area, over the L's area. The top-level figure counts the partition as
its full outline instead of its cells, so it is always the higher one. With
run r22's figures at the fixed outline the flat utilization is 51.9%, and the
top-level figure is (822,166 + 614,508 + 864,118) / 3,903,761 = 58.9%. The floorplan check
(``check_floorplan``) reports both after placement, holds the flat figure at
the fixed outline to 52% within one point and after placement to at most 62%.

Antenna diodes
~~~~~~~~~~~~~~

The top's router and ``check_antennas`` see only part of the antenna load
behind a macro pin. The partition's abstract carries no antenna values, and
an SRAM's LEF gives the gate area but not all of the SRAM's own wire to it.
The top therefore places an ``sg13g2_antennanp`` beside each input pin of the
partition and of each SRAM, and beside each top-level gate that a partition
output drives (flow/edge_diodes.tcl). An SRAM input driven by a tie cell
needs none, because the tie cell's diffusion joins the gate with the first
metal that does. A diode on the same net within 60 um of the pin counts;
the macros' 20 um halos keep it from standing closer. Global routing places
the diodes before routing and again after repair, and every ECO round after
its edits, because a buffer that splits a net leaves the diode on one side
only. The final stage lists any pin left without one.

The kit's antenna deck, edited so that a diode or a driver counts only from
the metal that joins it to the gate (``make antenna-strict``), judges the
result on the GDS. A cumulative metal ratio up to 220 against the limit of
200 may stand.

Power grid
----------

The top is fed from the 8 core supply pairs through a ring on TopMetal1 and
TopMetal2 around the core. The grid is built by flow/pdn_havre_gbb.tcl and
flow/pdn_gbb_corr.tcl. Metal1, Metal3 and Metal5 run horizontally, and
Metal2, Metal4 and TopMetal1 vertically, with TopMetal2 horizontal.

=========== ========================= ========== ================= ================================
Level       Layer and shape           Width      Pitch (offset)    Joined to
=========== ========================= ========== ================= ================================
top         core ring, TopMetal1/2    10 um      5 um spacing      core supply pads, 6 um off core
top         Metal1 followpins         0.44 um    one row, 3.78 um  TopMetal1, by via stacks
top         TopMetal1 straps          3.2 um     75.6 um (13.6)    Metal1, TopMetal2, ring
top         TopMetal2 straps          3.2 um     75.6 um (13.6)    TopMetal1, ring
SRAMs       Metal5 straps over each   2.2 um     20 um (5)         SRAM Metal4 pins, TopMetal1
partition   Metal1 followpins         0.44 um    one row           TopMetal1
partition   TopMetal1 straps, pins    3.2 um     75.6 um (37.8)    Metal1, the top's TopMetal2
=========== ========================= ========== ================= ================================

The ring's rails stand 5 um apart. On the south and north sides they are
TopMetal2 lines 10 um wide, and the kit's recommended rule TM2.bR asks for
5 um beside a TopMetal2 line over 5 um wide along a run over 50 um.

The SRAMs bring VDD!, VDDARRAY! and VSS! out as upright Metal4 stripes.
The horizontal Metal5 straps cross them and join them to the TopMetal1 mesh
above, so no Metal4 of the top grid is needed over a macro. The partition's
supply pins are its TopMetal1 straps, which run to its boundary, and the
top joins them from the TopMetal2 straps that cross the partition. The
partition has no Metal5 straps, because pdngen cannot join horizontal Metal5
straps to the parallel Metal1 rails (PDN-0179). In r4 ``check_power_grid``
finds every shape of VDD and VSS connected at both levels (PSM-0040 in both
grid logs), where r1 and r2 reported unconnected shapes (PSM-0069).

The static drop limit of 3% per rail is shared between the levels, because a
cell in the partition sees the top's drop from the pads to the partition's
pins plus the partition's own. The top is held to 2% and the partition to
1%, in each level's sign-off limits. Neither level has an IR figure in a
recorded run yet, and the top has not been routed.

Clock trees and scan
--------------------

The top has three clock trees, ``clk_core``, ``clk_if`` and ``clk_ring``.
Each starts at a ``gbb_clkmux`` behind its pad, which selects ``scan_clk``
while ``test_mode`` is 1, so in test mode every flop of the die is on
``scan_clk``. ``clk_out`` is no tree. A toggle flop in ``gbb_out`` on
``clk_core`` drives the ``out_clk`` pad, and the constraints create
``clk_out`` on that port. The partition has a single clock, ``clk``, which
is a branch of ``clk_core`` (``scan_clk`` in test mode). Clock gates are
``sg13g2_slgcp_1`` cells behind ``gbb_icg``. At the top there are two, on
the fit unit (2,170 sinks) and on the observable unit (341 sinks).

Tree plan
~~~~~~~~~

The core clock enters at the southwest pad. Placement leaves the clock mux
beside the pad, and the clock-tree stage moves it near the centre of its
loads, to about (1,750, 1,220) um (in r20 as in t3). The pad's input cell
drives the wire to it, so the tree starts at the mux output at about
1.63 ns at the slow corner. From there the register tree spans the
whole L of the core. With 8 sinks per leaf, the 5,867 register and SRAM sinks
of ``clk_core`` need about 730 leaves. A level of ``sg13g2_buf_16`` costs
0.13 to 0.15 ns at the slow corner whether it drives 100 um or 300 um of
wire (about 50 fF with the next input), so the plan is a buffer every
300 um. A sink then sees 10 buffers below the mux: a root buffer, seven
branch levels, one repeater on the first branch and the leaf, about 3.15 ns
in all. At the builder's 100 um spacing the same tree had 18 levels and
reached 3.87 ns (run r20), and each level added its share of on-chip
variation to paths between branches.

The IF and ring trees are small (392 and 484 sinks) and follow the same
rule. Their depth matters only in test mode, where ``scan_clk`` drives them
together with the core tree.

The partition's own tree adds 1.53 ns at the slow corner (the
``max_clock_tree_path`` of its hand-off view), so its clock pin hangs from
the root buffer of the builder's macro tree, one buffer below the mux. Its
flops then see the clock at about 3.49 ns, within 0.35 ns of the top's
leaves. The SRAMs are clocked from buffers beside their station flops'
leaves, as before.

Clock gates
~~~~~~~~~~~

The tree builder takes a clock gate as a macro sink, hangs it from its
shallow macro tree, and builds the gated subtree below it. In run r20 the
fit's gate saw its clock at 2.40 ns and its sinks at 4.36 ns, so every path
into the gate's enable lost 1.96 ns, and paths between the fit and the rest
of the core lost the difference between the two trees.

The flow therefore builds one register tree for all sinks of a clock. Before
the build each gate's sinks are moved onto the gate's own clock net. After
it, each leaf net that carries a gate's sinks gets a copy of that gate,
placed at the leaf, with the same enable and test enable. A leaf whose sinks
are all behind one gate gets its copy ahead of the leaf buffer, which then
drives the 8 sinks. On a mixed leaf a copy drives at most 4 of its sinks, so
the clock-pin slew stays under 150 ps at the typical corner, and a sink far
from the rest of its leaf gets a copy of its own. A gated sink is therefore
one gate delay, about 0.2 ns, later than an ungated one on the same branch,
and the enable is timed against a clock that arrives with the registers
that launch it.

The copies of a gate share its enable net and its test enable net. Each of
these nets gets a buffer tree that halves the loads by location until a
buffer drives at most 8, up to one buffer beside the enable's own gate. The
last level is ``sg13g2_buf_8``, and the levels above it, which drive up to
0.65 pF of wire across the fit unit, are ``sg13g2_buf_16``. For the fit's
512 copies that is 1 + 8 + 64 buffers, 1.27 ns from the enable's gate to a
copy. Left to ``repair_design`` the fit's enable net got a chain of
``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells that took 2.9 ns (run t2). With
its own tree the worst path into a copy's ``GATE`` pin has +1.57 ns of
setup slack after the clock-tree stage (run t5, with the partition's
hand-off views).

The copies change nothing that sign-off compares. The equivalence check
compares the final netlist with the synthesized one in functional mode
(``scan_en`` and ``test_mode`` held at 0) and proves clock gates as enables,
so a register behind a copy has the same enable function as behind the
single gate of the synthesized netlist. LVS compares the GDS with the
database, which holds the copies and their nets. The equivalence check
passed on the global-route database of trial run t3, whose 636 copies it
proved against the synthesized netlist. LVS has not yet been run on a die
with the copies.

Settings
~~~~~~~~

flow/cts.tcl builds the trees with these settings.

================================ =====================================================
Setting                          Value
================================ =====================================================
Buffers                          ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16``
Root buffer                      ``sg13g2_buf_16``
Sinks per leaf cluster           at most 8, within 60 um
Buffer spacing on long runs      300 um at the top, 100 um in the partition
Clock gates (top)                a copy per gated leaf, at most 4 sinks on a mixed leaf
Enable nets of the copies        buffer tree, at most 8 loads per buffer
Partition clock pin              on the macro tree's root buffer
Repair after the tree            setup, then hold with 0.05 ns margin, then fanout
================================ =====================================================

The IHP Liberty limits fanout to 8 on every net, clock nets included, so leaf
clusters hold at most 8 sinks. Hold buffers can add a ninth load to a net,
which is why ``repair_design`` runs once more after hold repair.

Measured trees
~~~~~~~~~~~~~~

``make clock-trees`` (flow/clock_trees.tcl) reports each tree of a built
database. Latency is the late arrival at the sink's clock pin from the clock
port at the slow corner, OCV derates included, on placement estimates. Skew
is the spread between the earliest and the latest sink, and levels count the
buffers, delay cells and gates below the root mux. The figures below are
from trial run t3 (commit a6ad8c6, the clock-tree stage in its own build
folder), with the partition's hand-off views, and those of release run r20
from its clock-tree database. Trial run t5, whose enable trees differ, gives
the same figures within 1 ps. The release run will renew them.

============================= ===== === =========== ===== ===== ===== ========== =======
Tree                          Sinks Run Latency min Mean  Max   Skew  Levels max Typical
============================= ===== === =========== ===== ===== ===== ========== =======
``clk_core`` ungated          3,356 r20 3.717       3.869 3.971 0.254 18         18
\                                   t3  3.008       3.151 3.196 0.187 10         10
Behind the fit's gate         2,170 r20 4.218       4.362 4.477 0.259 20         20
\                                   t3  3.147       3.368 3.488 0.341 11         11
Behind the obs gate           341   r20 3.306       3.448 3.463 0.157 12         12
\                                   t3  3.172       3.355 3.408 0.237 11         11
``clk_core``, every sink      5,867 r20 3.306       4.027 4.477 1.171 20         18
\                                   t3  3.008       3.243 3.488 0.479 11         10
Partition clock pin           1     r20 2.509                         5          5
\                                   t3  1.956                         1          1
``clk_if``                    392   r20 2.244       2.406 2.516 0.272 9          9
\                                   t3  1.995       2.164 2.282 0.286 6          6
``clk_ring``                  484   r20 2.501       2.528 2.595 0.094 10         10
\                                   t3  2.009       2.057 2.128 0.119 5          5
``clk_scan`` via ``clk_if``   392   r20 3.779       3.940 4.050 0.272 9          9
\                                   t3  3.449       3.618 3.736 0.286 6          6
``clk_scan`` via ``clk_ring`` 484   r20 4.031       4.057 4.125 0.094 10         10
\                                   t3  3.458       3.506 3.577 0.119 5          5
``clk_scan``, every sink      6,743 r20 3.386       4.094 4.557 1.171 20         18
\                                   t3  3.010       3.286 3.736 0.726 11         10
============================= ===== === =========== ===== ===== ===== ========== =======

Latency is in ns. The shift rows are ``clk_scan`` with ``test_mode`` and
``scan_en`` at 1. There the IF and ring trees stay 0.26 to 0.38 ns after
the core tree's mean, because their two delay cells ahead of the mux were sized
for the deeper core tree of run r16. Their port registers are still well
inside the 1.2 ns that sign-off allows ``clk_scan`` at its 40 ns period.

The partition's tree is unchanged. In its clock-tree database of run r20 its
2,676 sinks see the clock 1.364 to 1.572 ns after its pin (mean 1.523 ns,
14 levels at most, 11 typical). Its 12 clock gates are built the old way, so
their enables pay 0.49 to 1.27 ns. The partition closes with that margin,
and the copies are kept to the top.

Each gate's clock pin against its sinks gives what a path into its enable
pays for the tree below the gate. With copies it is the mean over the
copies.

====================== ====== === ============== ========== ======================= ===============
Gate                   Copies Run Clock pin (ns) Sinks (ns) Paid by the enable (ns) Worst copy (ns)
====================== ====== === ============== ========== ======================= ===============
``u_core.u_fit.u_icg`` 1      r20 2.403          4.362      1.959                   1.959
\                      512    t3  3.100          3.348      0.248                   0.414
``u_core.u_obs.u_icg`` 1      r20 2.401          3.448      1.047                   1.047
\                      124    t3  3.141          3.337      0.196                   0.396
====================== ====== === ============== ========== ======================= ===============

Scan
~~~~

The die has 8 scan chains. Chain k starts at ``if_data[k]`` and ends at the
buffer ``u_core.g_scan_out[k].u_buffer``, which drives ``out_data[k]`` through
the ``test_mode`` multiplexer in front of the pad. The partition has 3 chains
of its own between its ``scan_in`` and ``scan_out`` ports, and chains 0 to 2
of the die run through them first. Chains 3 to 7 hold top-level flops only.

flow/stitch.tcl stitches the chains after global placement. It orders the
flops of each clock tree along a serpentine of 40 um bands (west to east,
then east to west), puts the trees one after the other, the largest first,
and cuts the order into chains of equal total length, counting the
partition's flops in chains 0 to 2. Where two neighbours in a chain are on
different trees, a lockup latch (``sg13g2_dllrq_1``, transparent while the
launching flop's clock is low) is put between them to absorb the skew
between the trees. A synchronizer's first stage
(Q net ``*sync_q1``) moves together with its second stage, first stage ahead,
and a cut that would separate them moves one flop on. The first stage
therefore only ever feeds its own second stage, and no chain ends on it.

The chain lengths below are from the stitching log of the die's placement in
run t11, whose RTL is that of commit b3b4f20, the pipelined fit, observable
and loop units. The partition holds 2,676 flops and the top 6,853, 9,529 in
all. The trees follow one another by size (5,980 top-level flops on
``clk_core``, 483 on ``clk_ring`` and 390 on ``clk_if``), so chain 7 holds
the last 318 ``clk_core`` flops and then the ``clk_ring`` and ``clk_if``
flops, and its 2 lockup latches sit at those two changes of tree.

===== ============== =============== =============== ========= ===== ==============
Chain Input          Output          Partition flops Top flops Total Lockup latches
===== ============== =============== =============== ========= ===== ==============
0     ``if_data[0]`` ``out_data[0]`` 892             299       1,191 0
1     ``if_data[1]`` ``out_data[1]`` 892             299       1,191 0
2     ``if_data[2]`` ``out_data[2]`` 892             299       1,191 0
3     ``if_data[3]`` ``out_data[3]``                 1,192     1,192 0
4     ``if_data[4]`` ``out_data[4]``                 1,191     1,191 0
5     ``if_data[5]`` ``out_data[5]``                 1,191     1,191 0
6     ``if_data[6]`` ``out_data[6]``                 1,191     1,191 0
7     ``if_data[7]`` ``out_data[7]``                 1,191     1,191 2
===== ============== =============== =============== ========= ===== ==============

Every chain stays under the architecture's limit of 1,200 flops, with room
for 71 more flops on the die. That is why the lane products of the fit
replace their operand registers by their halves instead of adding a stage.
Run t10, on the RTL before the fit reader's operand selects were registered
ahead, had 2 top-level flops fewer. The flow's floorplan check holds every
chain to 1,200 flops after placement.

Reset and test-mode distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five synchronized resets leave ``gbb_rst`` through its test-mode
multiplexers, each fanning out to between 146 and 690 pins, and ``scan_en``
reaches every scan flop. The sink counts below are from the place log of run
t6 (commit 5d1c458) and the extents from run r20's
placement, which has the same synthesized netlist.

==================== ===================== ===== ================================================ ======
Net                  Driven by             Sinks Where (die coordinates, um)                      Stages
==================== ===================== ===== ================================================ ======
``core_unit_rst_n``  ``core_unit_sync_q``  690   top-level 351, fit 146, output 82, observable     4
                                                 33, sum 31, loop 27, partition's ``rst_n``;
                                                 x 1,164 to 2,906, y 517 to 1,935
``core_rst_n``       ``core_sync_q``       578   top-level 505 (settings, status words),           4
                                                 status 39, config 26, IF link 8;
                                                 x 718 to 1,980, y 1,111 to 1,757
``ring_rst_n``       ``ring_sync_q``       481   ring 274, shadow registers 207;                   3
                                                 x 799 to 1,999, y 1,152 to 2,010
``if_rst_n``         ``if_sync_q``         176   capture 81, top-level 95 (time mark, half         3
                                                 times); x 839 to 1,511, y 1,323 to 1,723
``if_unit_rst_n``    ``if_unit_sync_q``    146   capture 134, top-level 12;                        3
                                                 x 399 to 1,474, y 642 to 1,810
``rst_n``            pad                   11    the synchronizers and one multiplexer             2
``test_mode``        pad                   18    clock, reset and scan-out multiplexers            2
``scan_en``          pad                   6,740 every scan flop, the partition's ``scan_en``      5
==================== ===================== ===== ================================================ ======

The timing-driven placer's repair used to buffer these nets as chains. In
run r20 ``rst_n`` reached ``u_core.u_fit.u_acc.side[*]_reg`` through ten
``sg13g2_buf_1`` and ``sg13g2_buf_2`` in series (6.6 ns), and ``scan_en``
passed up to ten buffers. flow/reset_tree.tcl, at placement after stitching,
removes those buffers and builds each net as a tree. It halves the sinks
across the longer side of their box until at most 8 remain in a group, puts
a buffer at the sink nearest the group's centre, and repeats on the new
buffers until the driver sees at most 8 loads. A buffer of its own then sits
at the driver, since a multiplexer gate or a pad would otherwise drive across
the die. Each buffer is the smallest of ``sg13g2_buf_1`` to ``sg13g2_buf_16``
that drives its pins and estimated wire (0.15 fF/um) at no more than 25 fF
per unit of drive.

The budget at the slow corner is as follows.

* ``rst_n`` reaches every reset pin within 4.0 ns of its port, against the
  8.0 ns bound less the 0.33 ns recovery time.
* A synchronizer output reaches every reset pin of its domain within 2.5 ns
  of its clock edge, so that recovery at ``clk_core``'s 8.333 ns period meets
  with at least 4 ns of slack.
* ``scan_en`` reaches every scan enable within 4.0 ns of its port. The shift
  cycle leaves it 30 ns, and its hold against ``scan_clk`` is left to the
  flow's hold repair like the other shift paths.

The placement figures are from run t6's place log. The stages after it
print only the path groups' worst paths, so the arrivals at global route were
read in a session of their own on each run's global-route database, with
placement estimates and clocks propagated. Recovery slack and the path-delay group are the global-route logs'
own figures.

=============================================== ====== ============ ============ ============
Figure (slow corner)                            Budget t6 placement t6 global    r20 global
                                                                    route        route
=============================================== ====== ============ ============ ============
``rst_n`` port to the latest reset pin          4.0 ns 2.79 ns      2.87 ns      7.31 ns
Synchronizer clock edge to the latest reset pin 2.5 ns 2.04 ns      2.08 ns      6.95 ns
Worst recovery slack                            4.0 ns +5.79 ns     +5.02 ns     +0.22 ns
``scan_en`` port to the latest scan enable      4.0 ns 2.73 ns      3.46 ns      6.79 ns
Worst hold slack at a scan enable                      not read     +0.009 ns    +0.221 ns
Path-delay group from ``rst_n``                        +0.56 ns     +0.09 ns     -0.48 ns
=============================================== ====== ============ ============ ============

At placement the clocks are ideal, so the synchronizer figure there counts
from the edge at the flop. The path-delay group's worst path in run t6 ends
on ``u_core.fitst_wdata[18]_reg/D``, where the core reset enters write-data
logic after the tree (3.1 ns at the clock-tree stage) and a chain of three
``sg13g2_buf_1`` that the placer's repair put on a data net. The reset pins
themselves keep about 4.9 ns. The scan enable arrives earlier than before,
which leaves its hold against ``scan_clk`` at +0.009 ns at global route,
after the clock-tree stage's hold repair.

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

Bench runs
~~~~~~~~~~

The top-level bench has twelve runs, each named by its plusargs. The
partition's bench is the same bench with the partition as the design under
test. Records of the model's cases are compared byte by byte.

====================== ========================================================
Run                    What it shows
====================== ========================================================
``test=workload``      The model's workload case, 16 channels with all their
                       epochs in one block and 8 fit iterations, and the
                       latency, fit window, record window and block time
                       figures.
``test=single``        The model's single case, channels 0, 4 and 8, with the
                       fit started at the edges of its ranges.
                       The model's range case, the fit against a full-scale
                       shape with lookups past the end of the table.
                       The fit of a direct ray and a reflection of half its
                       amplitude 0.4 chip later against a triangular shape,
                       within 0.03 chip of the direct ray from the tenth
                       record on.
``test=reset_core``    Core resets in mid-traffic with a status read during
                       one. Two indirect writes to an inactive channel
                       during a third, of which the second is refused and
                       counted, and a write after its release is taken.
``test=reset_capture`` ``capture_run`` cleared for one transfer in
                       mid-traffic, with the PPS settings kept.
                       Two time sets latched while capture is stopped, of
                       which the second lands. A restart one transfer after a
                       stop early in a block of half 0, whose records must
                       equal those of a stop of two transfers.
``test=reset_die``     ``rst_n`` at its minimum in mid-traffic, and at each
                       core cycle after a ring latch.
``test=reset_all``     Every kind of reset, together and at random points
                       from a random traffic state (seeds 1 and 2).
``test=ring``          Latches after 255 and 257 bits, the first transfer
                       after reset, and a transfer without the handshake.
``test=channels``      Set-up while disabled, refused writes and their count,
                       enables with capture stopped, a reload against the
                       model, and a burst of fit results.
                       An SMST write to a channel that has just become
                       inactive while its fit is still queued, which must
                       leave its last record as it is.
``test=sums``          Equal sums at consecutive dumps on constant input,
                       the first dump after a reload, and the model's flush
                       case, in which channel 8's epoch capture meets
                       channel 7's end-of-slot flush in each entry of the
                       flush queue, and channel 7's fit reads the latest
                       tap of that flush.
``test=time``          PPS, time marks, a time set before the second and
                       week wraps, and the overrun count.
                       Hatch smoothing within 4 units of ``p_raw`` across
                       the week wrap and a time set in operation, and a
                       difference ``p_raw - p_pred`` beyond 2^31.
``test=test_mode``     Every tree on ``clk_scan``, the capture cycle and the
                       shift.
====================== ========================================================
