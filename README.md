# Havre-GBB

Havre-GBB is the baseband die of a dual-frequency (L1/L5) GNSS survey
receiver on IHP SG13G2 at 120 MHz. It captures 2-bit I/Q samples of both
bands at 40 MS/s, correlates 16 channels in one shared engine (the hardened
partition `gbb_corr`), closes the carrier and code loops, fits a direct ray
and one reflection to each correlation shape, Hatch-smooths the code with
carrier, and sends one 24-byte record per channel and code epoch on an 8-bit
source-synchronous port. Configuration and status use a daisy-chained ring
on its own clock. The die has nine SRAMs and a 64-pad ring around an L-shaped
core.

<img src="runs/gbb_corr_routed_r5.png" width="300" alt="routed correlator partition, run r5"> <img src="runs/havre_gbb_routed_r13.png" width="360" alt="routed die, run r13">

The [Havre-GBB specification](doc/plan.rst) gives the function, clocking,
resets and derived budgets, [Havre-GBB interfaces](doc/interface.rst) the
ports, registers, memories and record, and the
[design review](doc/design_review.rst) the faults found in the plan and what
covers them. [Havre-GBB runs](runs/runs.rst) lists the flow runs. A chip team
that takes the die or the partition starts from the
[integration notes](doc/integration.rst), the [pad list](doc/pads.rst) and the
[bus plan](doc/bus_plan.rst).

## Status

The die is not signed off. The correlator partition `gbb_corr` is signed
off. Its whole `signoff` run corr-r13b ended `SIGNOFF PASS`, with every
applicable check passed, on the layout of run r11, its GDS as the die's
stream now writes it, and the RTL of commit 21c530e (TAPS 7).

Run r13 rebuilt the die from synthesis on the RTL that top-r11's report
called for:

- the fit's amplitude select a cycle ahead of its multiply (6484d6f);
- no duplicate, constant or dead registers (merge 5486892);
- the fit's parameter update registered (905d385).

Its whole run, top-r13, passes 26 checks. LVS and the register
correspondence with the RTL pass, for the first time on a die at TAPS 7.
It misses setup by 0.078 ns, 9 pins' slew or capacitance and one clock
pin's slew, and the bond pads' recommended exit length. A third ECO round
on the same layout (r13e, commit 3327171) meets setup and hold at every
corner. Its whole run, top-r13e, passes 27 checks: slack, LVS, rtl,
levels and every other check but three. The three misses are 1
capacitance pin, 1 clock pin's slew and the bond pads' recommended exit
length. See [Run r13](runs/r13_die_closure.rst). Flat timing of r13e
meets setup and hold in both modes at both corners. The scan shift
simulation passes on its final netlists.
See [Open items](#open-items). The bench passes all 12 runs on the RTL,
with every record equal to the reference model's.

The RTL was declared frozen from commit 6484d6f on, at the outline that run r11
measured: 825,811 um2 of top-level cells (flops at scan size), 341,401 um2
of partition cells and 864,118 um2 of SRAMs give an L of 3,907,608 um2 at
52.0% flat utilization, a core bounding box of 2,584.32 x 1,723.68 um with
the notch from (2,040.00, 1,481.76), a die of 3,305 x 2,447 um, and an east
pad row of 1,160.8 um below the notch for its 14 pads. Later RTL changes
need a reason from a report, a review or a failing test. Two such changes
followed, each with top-r11's report line in its commit message: the
register merge (rtl item, 712 registers differ) and the registered fit
update (slack item). With them, r13's floorplan sizes the die at
3,302 x 2,447 um (core 2,581.92 x 1,723.68 um, notch from
(2,038.08, 1,481.76), L of 3,903,761 um2 at 51.9%, east pad row 1,160.8 um).
That is 2.4 um narrower than r11's, from 822,166 um2 of top-level cells.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup on `clk_core` | no worse than -0.42 ns per level | partition +0.551 ns, top -0.11 ns | r11 (partition), r13 |
| Routed setup / hold, partition (signoff) | 0 / 0 | +0.694 / +0.074 ns, whole run passes | corr-r13b, layout of r11 |
| Routed setup / hold, die (signoff) | 0 / 0 | +0.003 / +0.047 ns after the third ECO round; -0.078 ns (7 endpoints) before it | top-r13e, top-r13 |
| Flat timing, die with partition | 0 | setup func +0.291 / +0.912 ns, shift +0.541 / +4.986 ns (slow / fast); hold at least +0.044 ns | r13e (nominal extraction) |
| Global routing overflow | 0 | partition 0, die 0 | r11, r13 |
| Router / DRC markers | 0 | partition 0 / 0; die 0 router markers, DRC only the bond pads' recommended Pad.fR, see [signoff/pending](signoff/pending) | corr-r13b, top-r13 |
| LVS | clean | partition clean; die clean (28 of 28) | corr-r13b, top-r13 |
| Cells as placed | about 31,500 | partition 24,771; top 64,613 standard cells placed (r11) | corr-r11r, r11 |
| Flat utilization | 52% | 51.9% at sizing | r13 |
| Die | fixed at RTL freeze | 3,302 x 2,447 um (r11: 3,305) | r13 |
| Scan chains | 8, at most 1,200 flops each | 8 chains of 1,175 to 1,176 (9,405 flops), shift simulation passes on the final netlists of both levels | r13 |
| Read latency L1 / L5 | at most 7, equal | 7 / 7 | bench workload run |
| Fit window (16 epochs in one block, 8 iterations) | at most 4,800 cycles | 2,199 | bench workload run, 905d385 |
| Record window | at most 6,000 cycles | 2,310 | bench workload run, 905d385 |
| Block time | at most 6,144 cycles | 4,303 | bench workload run |
| Mutants caught (bar 85%) | 26 of 30 | top 28 of 30 by the main bench alone; partition 27 of 30, of which one run timed out and passes when repeated | tb-top, tb-corr |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.3% by its own bench, partition 100% / 100% | tb-top, tb-corr |
| Static IR drop | 1% partition, 2% top | partition 0.066%; die 0.389% (VDD), fed at its 16 core supply pads | corr-r11r, top-r13 |
| Electromigration (own check) | technology LEF limits | die 0.703 of the limit at worst (VDD Via1) | make em-top on top-r13e |
| Power (workload) | none given | die 60.45 mW with the partition's 11.93 mW | top-r13 |

## Building and testing

The project needs the tools on the `chip` machine image: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, the IHP SG13G2 kit at `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

Test command (what CI runs):

    make ci

It runs three groups side by side (make/ci.sh): `signoff run --only
lock,design,bench,mutants,coverage` on the top at `-j 7`, the same on the
partition at `-j 4`, and the flow at 4 threads: `gbb_corr` through placement
with its checks, `signoff run --early` on the placed partition and on the
top's synthesized netlist, and the floorplan check on the top after scan
replacement and the grid. It ends with a line `N passed, M failed`. A clean
clone of commit 5a3bc53 ran it with an empty HOME in 1,188 s (niced, beside
an ECO round and a partition signoff run) and printed `8 passed, 0 failed`.
The top's mutant run binds it (17 minutes at `-j 8` before the groups ran
side by side).

The whole sign-off is

    make signoff

It builds both levels from the committed files to the sealed, filled GDS
with every ECO round, regenerates the die's feed points, runs `signoff run`
with every check on both levels (with `--record`), the die's extra rules in
a run of their own on the same GDS, and the project's own scripts, and ends
with one summary line. It takes hours and runs outside CI.

The bench is tb/havre_gbb_tb.sv (12 runs, one of them in test mode) with an
extra bench in test mode, tb/havre_gbb_test_tb.sv, which signoff does not
count at a release. The project's own checks beside `signoff` are the
flow's `check_flow` and `check_floorplan` (utilization, keep-outs, pin
sides, macro orientation, routing layers and the scan chains traced in the
netlist), a four-state Icarus run on the synthesized netlists
(`make four-state`), the scan shift simulation of both levels
(`make scan-shift`), the capture-mode timing script, the flat timing
script and the electromigration check (flow/em_check.py), which signoff
does not make.

Other targets:

| Target | What it does |
|---|---|
| `make ci-corr`, `make check-top` | flow of a level through placement and its checks |
| `make gds-corr`, `make handoff-corr` | the partition routed and streamed out, and its views per corner |
| `make gds-top` | the die routed, streamed out, sealed and filled |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC per mode of both levels in build/handoff, with a manifest, checked by flow/check_handoff.py |
| `make docs-tables DOCS_RUN=...` | the pad table and the bus plan's die tables from a final database and GDS and a signoff run (DOCS_DB, DOCS_GDS, DOCS_SIGNOFF) |
| `make scan-shift` | scan shift simulation of both levels' final netlists |
| `make flat-timing` | flat timing of the die with the partition inside, both modes, slow and fast |
| `make em-corr`, `make em-top EM_TOP_RUN=...` | DC electromigration of the supply nets on a signoff run's IR currents |
| `make power-sources` | the die's supply feed points for signoff, from the final database |
| `make mode-timing` | the die's final database timed as signoff times it, one mode and corner a session |
| `make capture-timing` | the capture cycle of the scan test on the routed, extracted die |
| `make layer-rc` | layer RC of the routed die for the estimates (flow/rc/havre_gbb.layer_rc) |
| `make views-corr` | the partition's abstract LEF and Liberty views |
| `make pictures` | layout pictures of the placed levels |
| `make cases` | regenerate tests/cases from the reference model |
| `make model-test` | the reference model's own tests |
| `make four-state` | four-state run: no control output unknown after reset |

Build output goes to `build/`, which can be a link to a cache folder. A
stage reruns when the content of its inputs changes.

## Open items

Every check that cannot pass yet stands in [signoff/pending](signoff/pending)
with its figure and reason. The main ones:

- Electrical and clock slew on the die. top-r13 read 2 slew pins and
  7 capacitance pins. signoff's slow corner takes 1.12 times the
  extracted capacitance, and the flow's ECO rounds took it at 1.0. The
  third ECO round (r13e) judges loads to that margin, and left 1
  capacitance pin (place28639/X, 358.3 fF against 300). It left 1 clock
  pin at 159.1 ps of slew at typical against 150
  (u_core.fitst_rdata[35]_reg/CLK), which its 0.18 ns threshold at the slow
  corner did not catch.
- The bond pads break the kit's recommended exit length (Pad.fR, 809
  markers). signoff notes and does not count these markers for the kit's
  own bond pad against its I/O cell. The flow takes its bond pad from the
  flow's platform, a 70 um pad from another tool whose cell signoff counts
  as the project's own. A stream of r13e with the pad that the kit's own
  bondpad.py makes (kitpad-drc) removes the 490 Metal2 markers. The 319 on
  Metal3 to TopMetal2 remain, and signoff still counts them. They sit in
  the 4 um strip between the pad and the I/O cell, so the next fix is
  7 um of exit metal there, or the pad placed where the kit's layouts
  place it.
- The kit's extra rules: their run on r13 (top-r13-extra, 150 minutes)
  fails on the same Pad.fR markers and on Pad.kR, 8,064 TopVia2 cuts under
  the bond pads' passivation opening (144 in each platform pad;
  recommended). Its 108 M2.d and 10 M3.d markers lie inside the
  partition, a black box that signoff does not count there, and the
  partition's own run passes the same decks. The whole runs leave the
  extra rules out, as at a release, because one of their decks runs for
  over an hour on the die.
- The fit accumulator's lane multiplies and the carrier loop's accumulate
  bind setup on the die: -0.80 ns at r13's global route, closed by the ECO
  rounds. The branch rtl-mulpipe (8e7848d, not merged) splits each
  multiply over two cycles. Its bench passes, but its trial r14 read
  -1.088 ns at global route, with the worst path moved to the observable
  unit.
- Area: the die is about 2.7 times the planned cell count at any TAPS,
  mostly the fit unit, the sum queue and the ring's shadow and status
  registers.
- The flow leaves the forwarded clock's output checks out of its two-corner
  repair, since it mixes the corners in that clock's latency; signoff times
  them one corner at a time.
- Mutants that the bench does not catch: at the top `gbb_corr_lane.sv:307`,
  `gbb_if_link.sv:128` and, in the control draw, `gbb_fit.sv:103`; in the
  partition's run `gbb_corr_nco.sv:139`, `gbb_corr_lane.sv:271` and `:256`,
  and in the control draw `gbb_corr_flush.sv:111`, `gbb_corr.sv:401` and
  `:498`. Most change nothing at the die's pins. The loop reads Q only at
  the early, prompt and late taps and the fit reads only I, so the Q sums of
  taps 0 and 6 reach no unit. Stage 12 of the L1 generators feeds no chip.
  An inverted settings toggle fires on almost every cycle and only lands the
  same settings sooner. The fit's clock gate then runs while idle, and two
  flops have an input of 0 throughout every reset. `gbb_corr.sv:498` also
  counts a dropped block whose overrun pulse meets the first cycle of a core
  reset, a case whose outcome the specification leaves open.
  `gbb_corr_flush.sv:111` can be seen at the pins: with channel 7's epoch in
  word 255 and channel 8's in word 0 of one block, tap 6 of channel 7's
  end-of-slot flush goes to channel 15 if it waits in the affected entry,
  and channel 7's next fit reads the stale sum left in its new bank. No run
  has that case yet.
- The bench's 12 runs take 28 s in all (run tb-top), against 40 s.
