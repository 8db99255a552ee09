Havre-GBB design review
=======================

Each row below is a case in which the plan of Havre-GBB would have failed,
with what we changed in the design and the testbench run or implementation
step that shows the fix holds. Rows DR-1 to DR-11 came from the review of the
plan before design work. Rows DR-12 to DR-16 are cases found in a second
review of the plan. A later change of the architecture, the pipelining of
the fit, observable and loop units, was reviewed in the same way, from the
requirements, the plan and the change alone. That review ran the old and
the new RTL side by side on random input at TAPS = 7, 9 and 11 and found
their records, FITST writes and context writes equal bit for bit. It found
no fault in the RTL, and rows DR-17 to DR-21 are the faults it found in the
specification. The rules that the fixes set are stated in the Havre-GBB
specification and in Havre-GBB interfaces, and this table only points to
them. The fit solve that followed, in which each Gauss-Newton iteration
solves its 4 x 4 normal equations instead of one forward sweep, was reviewed
in the same way, and rows DR-22 to DR-27 are that review's findings. The
review's solver bench found the reviewed solver equal to the model on
49,054 systems (fit runs at TAPS = 7, 9 and 11 and random systems), and the
final solve equal on 33,319.

Bench runs are named by their plusargs (``+test=channels`` is the run
``test=channels``). In runs r18, r19, r21, r22 and r23 every bench run
named below passed on the RTL and, from four start states each, on the
synthesized and the final netlists of the die. The present bench, with the
tests of the time jumps, the Hatch difference, the fit beside a reflection,
the capture restart, the time sets and the SMST write behind the fit,
passed on the RTL of commit 172ac33, and no netlist of that RTL has yet
been simulated.

Review table
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A host write into a channel's CTX words lands after the engine has
       prefetched that channel, and the engine's write-back at the end of the
       slot overwrites it. A channel set up word by word then runs blocks on
       a mix of old and new state. The loop's rate words and the FITST, SMST
       and SHAPE tables race with their units in the same way.
     - serious
     - Each channel has an enable bit in the core that takes effect at block
       start. A disabled channel gets no write-back, flush, snapshot, loop,
       fit or observable work. Indirect writes to the CTX, FITST or SMST rows
       of an active channel are refused and counted in ``refused_count``, and
       SHAPE is written only while every channel is inactive.
     - ``test=channels`` (set-up while disabled, refused writes and their
       count), ``test=workload``
   * - DR-2
     - A coherent-sum bank is added into again two epochs later without being
       cleared, so a dump returns the sum of two epochs. The first dumps after
       power-up also carry whatever the SRAM held.
     - serious
     - The first flush into a bank after a flip carries ``fl_first``, and
       ``gbb_sum`` writes that flush instead of adding it.
     - ``test=sums`` (constant input gives equal sums at consecutive dumps),
       gate simulation from random SRAM contents
   * - DR-3
     - ``core_reset`` clears the core's previous-value flop of the half
       toggle, so shortly after release the core sees a false half-ready and
       processes a half that capture is still writing. Clearing
       ``capture_run`` resets the IF side of the toggle and makes a false
       event too, and the PPS settings are lost after an even number of
       writes.
     - serious
     - The toggle senders and receivers of every crossing, with their held
       data, are reset by ``rst_n`` alone, which resets both sides, so
       neither ``core_reset`` nor ``capture_run`` can create an event or
       clear the IF settings. The core ignores IF events while its
       synchronized copy of the IF domain's ``if_ready`` flag is 0, and sends
       the IF settings again when that flag rises (see DR-13).
     - ``test=reset_core``, ``test=reset_capture``, ``test=reset_die``,
       ``test=reset_all``
   * - DR-4
     - In scan shift the ``core_reset`` and ``capture_run`` flops sit on the
       chains and act as reset sources, so shifting an alternating pattern
       clears whole domains and the chains through them lose their load.
     - serious
     - In test mode every domain's reset is ``rst_n`` alone. The
       synchronizers are bypassed and the internal reset requests are gated
       off by ``test_mode``.
     - scan shift simulation (``make scan-shift``, tb/run_scan_shift.sh):
       in runs r18, r19, r21 and r22 alternating and random patterns pass through all 8 chains
       of the die's final netlist (9,405 flops) and the partition's 3 chains
       (2,676 flops). On an early placed netlist, a copy without the
       test-mode bypass of the core unit reset failed on 6 chains.
       ``test=test_mode`` starts every domain on ``scan_clk`` from ``rst_n``
       alone
   * - DR-5
     - A ``ring_latch`` after a short shift (a glitch, a host error, or the
       first transfer after reset while the ring's reset synchronizer takes
       two edges) loads status bits into the configuration. About half of
       such latches start an indirect write with a garbage target and data,
       or reset a domain.
     - serious
     - A latch is accepted only after exactly 256 ``ring_clk`` edges since
       the last latch or reset. Any other count except zero, which is a
       status read, keeps the old shadow and increments ``framing_count``.
     - ``test=ring`` (latches after 255 and 257 bits, first transfer after
       reset with a gated ring clock)
   * - DR-6
     - A 48-bit sample counter wraps after 81.4 days, 30,656 samples off the
       millisecond grid. Every pseudorange then steps by 229.8 km and PPS
       moves by 0.418 s.
     - minor
     - Receiver time is a sample index within the second (0 to 39,999,999)
       and seconds of the week (0 to 604,799), set by the host. PPS comes at
       sample 0 of each second plus a set offset.
     - ``test=time`` (time preset just before the second and week wraps),
       reference model
   * - DR-7
     - Utilization counted flat is 52%, but at the top the hardened
       partition counts as its whole rectangle, and with the engine at 52%
       inside its block the top reads 58.7%. The plan did not say which
       figure sizes the outline.
     - serious
     - Utilization is defined flat: the cells of both levels plus the SRAMs,
       over the area of the L. The partition is sized for about 60% density,
       and the floorplan check prints the top-level figure beside the flat
       one.
     - floorplan check in ``make ci`` and ``make signoff``. Since the
       outline was fixed, the check holds the flat figure at that outline to
       52% within one point. Runs r18, r19, r21 and r22: 51.9% flat from synthesis, 55.1% flat
       and 61.7% top-level after placement
   * - DR-8
     - The east side needs 14 signal pads (1,120 um of pad row), but the plan
       put the ring pads beside the notch and left only 1,040 um of core edge
       below it, against the board's pinout.
     - serious
     - All 14 east signal pads sit below the notch line and only the east
       I/O supply pair sits beside it. The outline and the core-to-pad gap
       give at least 14 x 80 um of pad row below the notch.
     - pad placement and the floorplan check in ``make ci`` (pin sides)
   * - DR-9
     - Two channels were interleaved to hide a three-cycle read loop, which
       lets the single SHAPE port issue only two reads in three cycles. At
       TAPS = 11 the last fit then ends 5,503 cycles after the last dump,
       over 4,800.
     - serious
     - The reads of one iteration stream at one per cycle, and the loop that
       needs several cycles runs from iteration to iteration. Two channels
       are interleaved so that one channel's solve overlaps the other's
       reads, which gives F = 332 cycles at TAPS = 7, as built (364 at
       TAPS = 9 and 396 at TAPS = 11).
     - ``test=workload`` (16 epochs in one block, 8 iterations),
       ``FIGURE fit_window_cycles``: 2,199 cycles in runs r18, r19, r21 and r22
   * - DR-10
     - The host window added the fits (40 us), the observable unit (8 us) and
       the output (6.4 us) to 54.4 us, over 50 us. It closes only because the
       stages overlap, which the plan did not require.
     - minor
     - A record starts as soon as its channel's fit ends and leaves while
       later fits run. After the last dump this gives about 4,928 cycles
       (41 us).
     - ``test=workload``, ``FIGURE record_window_cycles``: 2,310 cycles in
       runs r18, r19, r21 and r22
   * - DR-11
     - The floorplan sketch put SHAPE, FITST and the fit unit in the north
       arm, and the text put them in the south bar. FITST (784.5 um) does not
       fit in the north arm beside SB_L1 without covering its pin edge.
     - minor
     - The text stands (fit unit, SHAPE and FITST in the south bar). The
       sketch is drawn as a schematic and the floorplan script gives the
       coordinates.
     - first placement of the top (run r1) and its layout picture. In the
       floorplans of runs r18, r19, r21 and r22 SHAPE and FITST sit in the south bar, below the
       notch line
   * - DR-12
     - The first flush after a channel is enabled adds to the sums that the
       bank held from the channel's earlier use, or from before a core
       reset.
     - serious
     - ``first`` is set on the first flush after each activation of the
       channel and after a core reset, as well as after each bank flip.
     - ``test=channels``: channel 7 is disabled after traffic on random
       samples, which fills both of its banks, reloaded and enabled again.
       The carrier phase of its second record must equal the one that the
       first dump's prompt sums give through the PLL. ``test=sums``:
       channels 1 and 6 are reloaded after six epochs of traffic with a
       valid previous prompt in CTX word 5, so that the FLL alone puts
       every bit of the first dump's prompt Q (channel 1) or I (channel 6)
       into the Doppler field of the second record, which must equal the
       sum of the samples from capture start. The first dump after a core
       reset (``test=reset_core``) is not compared with a model
   * - DR-13
     - The IF settings sent again when capture starts can arrive while the
       IF domain is still in reset, and are lost there.
     - serious
     - The IF domain returns a synchronized ``if_ready`` flag to the core,
       which sends the settings again only after it has seen the flag rise.
     - ``test=reset_capture`` (PPS settings kept across a capture stop)
   * - DR-14
     - ``core_reset`` alone could leave a status read waiting for a
       responder in reset, and could reset toggle senders and create false
       events in the IF domain.
     - serious
     - The toggle senders towards the IF and ring domains, their held data
       and the status responder stay on ``rst_n`` alone.
     - ``test=reset_core`` (status reads, IF traffic and indirect writes
       during a core reset)
   * - DR-15
     - In the scan capture cycle every domain runs on ``clk_scan``, so paths
       between the core, IF and ring domains become single-clock paths whose
       hold is checked in neither the functional nor the shift timing.
     - serious
     - A capture-mode timing run (``test_mode`` = 1, ``scan_en`` = 0, all
       domains on ``clk_scan``) is added to the test plan of the
       specification. It is built together with the scan chains.
     - capture-mode timing (flow/capture_timing.tcl with
       constraints/havre_gbb.capture.sdc) on the routed die with extracted
       parasitics. Runs r21 and r22 pass: setup +0.359 ns (slow) and +5.171 ns
       (fast), hold +0.141 ns (slow) and +0.012 ns (fast); run r19 passed
       with +0.079 ns of hold at fast. Run r18 had
       missed hold at the slow corner by 0.871 ns on paths from
       ``ring_latch`` into the ring, which no flow constraint timed before
       the ring's inputs got a ``clk_scan`` budget
   * - DR-16
     - Channels could not be disabled or reloaded while capture is stopped,
       because the enables waited for a block start that never came.
     - minor
     - While ``capture_run`` is 0 the enables take effect as soon as the
       engine, sum, loop, fit and observable units are idle. Indirect writes
       are checked against the effective enable.
     - ``test=channels`` (enables and reloads with capture stopped)
   * - DR-17
     - The fit budget of the specification (75 cycles per pair iteration,
       F = 340, a fit window of 1,855 cycles at TAPS = 7) does not describe
       the pipelined RTL. A context's loop from one pass to its next is
       5 x TAPS + 1 reads with the idle slots, 15 cycles of pipeline and 35
       of solve and update, 86 cycles at TAPS = 7, which gives F = 384 and a
       window of 2,559 cycles. The review's bench measured 2,453 cycles with
       the dumps at their worst spacing.
     - minor
     - The budget is stated per context loop, and ``fit_budget.py`` and its
       table in the model's notes follow. The window stays under 4,800.
     - ``test=workload``, ``FIGURE fit_window_cycles`` (2,322 cycles on
       commit cf94b0b), and ``fit_budget.py``
   * - DR-18
     - The fit windows given for TAPS = 9 and 11 (2,367 and 2,879 cycles)
       are far too optimistic. The review's bench measured 3,254 cycles at
       TAPS = 9, and at TAPS = 11 4,301 with one sum read in seven stalled
       and 4,561 with half of them stalled, 95% of 4,800. The RTL before
       the pipelining measured 4,162 and 4,415 there.
     - minor
     - The TAPS = 9 and 11 rows come from the corrected budget, with a loop
       of two passes at TAPS = 11 (3,199 and 4,223 cycles). The
       specification states that TAPS = 11 has under 5% margin under heavy
       traffic on the sum port. TAPS is fixed at 7.
     - the review's own bench at TAPS = 9 and 11, which is not a project
       run
   * - DR-19
     - The specification put the 2 added cycles of the fit loop in the
       lead-in slots of both passes. Only one lead-in slot lies in a
       context's loop.
     - minor
     - Reworded. The other added cycle is the third stage of the parameter
       update.
     - review only
   * - DR-20
     - The scan chain table gave 1,171 flops per chain from synthesis of
       commit 0794b12 (9,368 flops), while the text beside it gave 9,529
       flops and chains of 1,191 and 1,192 from a stitching log.
     - minor
     - The table is taken from the stitching log of the die's placement in
       run t11, on the final RTL (9,529 flops, chains of 1,191 and 1,192).
     - floorplan and scan check in ``make ci``, every chain at most 1,200
       flops
   * - DR-21
     - The record window bound allowed 60 cycles for the observable unit.
       Its sequence now takes 61 steps and the pop cycle, and two results
       queue when the two fit contexts finish 36 cycles apart, so the unit
       ends about 88 cycles after the last fit.
     - minor
     - The bound is restated as about 4,800 + 88 + 48 + 20 = 4,956 cycles
       after the last dump, still under 6,000.
     - ``test=workload``, ``FIGURE record_window_cycles`` (2,434 cycles on
       commit cf94b0b)
   * - DR-22
     - With the tracking loops closed the DLL holds the direct ray off the
       context's code phase beside a reflection. The first form of the solve
       eliminated a1, a2, d1 and d2 in that order and dropped pivots below
       2^11. With d2 in d1's tap interval the d1 pivot fell to 578, neither
       delay ever stepped, and the code error stayed at 0.133, 0.100, 0.050
       and 0.050 chip (reflections of 0.5 at 0.4 chip, 0.3 at 0.6 and 0.2
       at 0.3, and the direct ray alone, TAPS = 7), where the forward sweep
       had 0.006 to 0.031 chip.
     - serious
     - The solve eliminates a1, d1, a2, d2, drops pivots below 2^9, moves
       d2 1.5 tap spacings behind d1 when the a2 pivot drops, and limits a
       delay step to 512 and d1 to half a chip. The model's errors are
       0.012, 0.000, 0.002 and 0.000 chip at TAPS = 7. The specification
       gives the accuracy table and its reason.
     - ``model/test_model.py`` (24 closed-loop cases at TAPS = 7, 9 and 11,
       and the open-loop cases), ``test=single`` (two rays at the pins)
   * - DR-23
     - At TAPS = 11 the fit window of the schedule is 4,927 cycles, over
       the host's 4,800 before any wait on the sum port, and
       ``fit_budget.py`` checked only the design's own TAPS.
     - serious
     - A context starts its next pass once d1 is written, and the solver
       takes a start 49 cycles after the last. The schedule gives 3,455,
       4,095 and 4,735 cycles at TAPS = 7, 9 and 11, and
       ``fit_budget.py`` checks all three.
     - ``fit_budget.py``, ``test=workload`` (``FIGURE fit_window_cycles``
       3,245 on commit 172ac33). TAPS = 11 has not been run on the final
       solve.
   * - DR-24
     - At TAPS = 11 an SMST write held behind an owed record could wait
       3,203 cycles (26.7 us), longer than a ring transfer, so a second
       write latched meanwhile would be refused.
     - minor
     - With DR-23 the wait is at most 4,735 + 46 - 1,780 = 3,001 cycles
       (25.0 us), under the 25.7 us of a transfer. The bound is stated in
       the Observable unit section.
     - review only
   * - DR-25
     - The solver's ``entry`` array was indexed by a 4-bit target and built
       16 words of 18 bits where ten are used, 108 flops more than the
       scan chains have room for.
     - minor
     - ``entry`` is written through a decode of its ten addresses. The
       flow's synthesis gives 2,345 flops under ``u_core.u_fit``.
     - floorplan and scan check of ``make signoff`` (every chain at most
       1,200 flops)
   * - DR-26
     - The fit accumulator spaced passes 53 cycles apart, while the solver
       takes a new start 49 cycles after the last.
     - minor
     - The spacing is max(5 x TAPS + 1, 49).
     - the review's solver bench at start spacings of 49 and 60, which is
       not a project run
   * - DR-27
     - The specification said that every scaled diagonal lies near 2^16
       (it lies between 2^14 and 2^16) and that two fit contexts can
       finish 36 cycles apart (they finish at least 49 apart).
     - minor
     - Reworded.
     - review only
