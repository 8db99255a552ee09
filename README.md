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

<img src="runs/gbb_corr_routed_r18.png" width="300" alt="routed correlator partition, run r18"> <img src="runs/havre_gbb_routed_r18.png" width="360" alt="routed die, run r18">

The [Havre-GBB specification](doc/plan.rst) gives the function, clocking,
resets and derived budgets, [Havre-GBB interfaces](doc/interface.rst) the
ports, registers, memories and record, and the
[design review](doc/design_review.rst) the faults found in the plan and what
covers them. [Havre-GBB runs](runs/runs.rst) lists the flow runs. A chip team
that takes the die or the partition starts from the
[integration notes](doc/integration.rst), the [pad list](doc/pads.rst) and the
[bus plan](doc/bus_plan.rst).

## Status

Release 1.0 is commit 3942492 (tag `v1.0`). Run r18 built it with
`make signoff` from a clean checkout into an empty build folder, once, with
no stage carried over ([Run r18](runs/r18_release_run.rst)). The partition
is signed off. The die is not: four checks of its whole run fail, listed
misses of this release, two of them with fixes on main after it (not yet
built).

- The partition: its whole run corr-r18 ended `SIGNOFF PASS gbb_corr: 28
  passed`, with setup +0.219 ns, hold +0.069 ns, LVS and drc clean, IR
  0.069%, 11.89 mW, mutants 27 of 30 (control 17 of 20) and coverage 100%.
- The die: its whole run top-r18 ended `SIGNOFF FAIL havre_gbb: 26
  passed; failed: grid, ir, drc, slack`. It passes clocks (the port skew in
  shift mode that failed in r16 is met, 0.425 ns against 1.2, the scan clock
  now reaching the IF and ring trees through two delay cells each), LVS (28
  of 28), electrical, gatesim, power, mutants and coverage, and setup at
  func slow by +0.102 ns. Its misses: hold in shift mode at the slow corner,
  -0.871 ns at the ring's inputs `ring_in` and `ring_latch` (17 endpoints);
  grid, the 8 supply pins of the four delay cells, which the clock-tree stage
  left on no net, and with it ir, which could not count their current; and
  one drc marker (Metal2 space) on the top edge of the FITST SRAM. Each is a
  row of signoff/pending.
- The die's own checks on r18's final database: its flow checks, the scan
  shift simulation, the four-state run, both floorplan checks and the
  hand-off check pass; flat timing and the capture cycle fail on the same
  shift hold at the ring's inputs.
- The GDS of r18 is byte-identical to that of an earlier folder carried on
  to the same commit (r17), so the flow repeats at its pinned thread counts.

The RTL was declared frozen from commit 6484d6f on. Two later changes each
give top-r11's report line in their commit message: the register merge (rtl
item, 712 registers differ) and the registered fit update (slack item). A
third (1cb35ed and 84a648f) touches only simulation checks: the
functional-mode checks of gbb_obs, gbb_dump_queue, gbb_sum and gbb_out read
a package flag that the bench's test-mode run clears, after the partition's
gatesim failed there (run r16); both levels' synthesized netlists are
byte-identical with and without it. The
outline is fixed at run r13's figures from commit b589291 on: a die of
3,302 x 2,447 um, a core bounding box of 2,581.92 x 1,723.68 um with the
notch from (2,038.08, 1,481.76), and a partition of 716.16 x 858.06 um. At
that outline 822,166 um2 of top-level cells (flops at scan size), 341,401 um2
of partition cells and 864,118 um2 of SRAMs fill the L of 3,903,761 um2 at
51.9% flat utilization.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup on `clk_core` | no worse than -0.42 ns per level | partition +0.551 ns, top -0.11 ns | r11 (partition), r13 |
| Routed setup / hold, partition (signoff) | 0 / 0 | +0.219 / +0.069 ns, whole run passes | corr-r18, r18 (3942492) |
| Routed setup / hold, die (signoff) | 0 / 0 | +0.102 / -0.871 ns (hold missed in shift at the slow corner, ring inputs; functional hold met) | top-r18, r18 (3942492) |
| Flat timing, die with partition | 0 | setup func +0.066 / +0.761 ns, shift +0.473 / +5.252 ns (slow / fast); hold func +0.148 / +0.062 ns, shift -0.871 / +0.062 ns (missed at the ring's inputs) | r18 (3942492), signoff's corner factors |
| Capture cycle of the scan test | 0 | setup +0.473 / +5.252 ns, hold -0.871 / +0.062 ns (slow / fast; missed at the ring's inputs) | r18 (3942492) |
| Global routing overflow | 0 | partition 0, die 0 | r18 |
| Router / DRC markers | 0 | partition 0 / 0; die 0 / 1 (M2.b at FITST's top edge) | corr-r18, top-r18 |
| LVS | clean | partition clean (9 of 9); die clean (28 of 28) | corr-r18, top-r18 |
| Cells as placed | about 31,500 | partition 24,771; top 64,613 standard cells placed (r11) | corr-r11r, r11 |
| Flat utilization | 52% | 51.9% at the fixed outline | r13 sizing, fixed from b589291 |
| Die | fixed at RTL freeze | 3,302 x 2,447 um (8,079,994 um2), goal met | top-r18 |
| Scan chains | 8, at most 1,200 flops each | 8 chains of 1,175 to 1,176 (9,405 flops), shift simulation passes on the final netlists of both levels | r18 |
| Read latency L1 / L5 | at most 7, equal | 7 / 7 | bench workload run |
| Fit window (16 epochs in one block, 8 iterations) | at most 4,800 cycles | 2,199 | bench workload run, 905d385 |
| Record window | at most 6,000 cycles | 2,310 | bench workload run, 905d385 |
| Block time | at most 6,144 cycles | 4,303 | bench workload run |
| Mutants caught (bar 85%) | 26 of 30 | top 28 of 30 by the main bench alone (control 19 of 20); partition 27 of 30 (control 17 of 20) | top-r18, corr-r18 |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.3% by its own bench, partition 100% / 100% | top-r18, corr-r18 |
| Static IR drop | 1% partition, 2% top | partition 0.069% (corr-r18); die not measured in top-r18 (the delay cells' pins), 0.373% (VDD) on r16's die | corr-r18, top-r16 |
| Electromigration (own check) | technology LEF limits | partition 0.573 of the limit (VDD Via1); die 0.754 (VSS Via1), 0 of 762,761 segments over | make em-corr on corr-r18, make em-top on top-r16 |
| Power (workload) | none given | die 60.48 mW (typical corner, test=workload); partition alone 11.89 mW | top-r18, corr-r18 |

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
clone of commit 78436d7 ran it with an empty HOME in 1,171 s (niced, beside
run r18's die flow) and printed `8 passed, 0 failed`.
The top's mutant run binds it (17 minutes at `-j 8` before the groups ran
side by side).

The whole sign-off is

    make signoff

It builds both levels from the committed files to the sealed, filled GDS
with every ECO round (the partition's routing beside the die's flow up to
detailed routing, once the die has the partition's placed views),
regenerates the die's feed points, runs `signoff run` with every check on
both levels (with `--record`), the die's extra rules in a run of their own
on the same GDS, the project's own scripts and `make handoff`, and ends
with one summary line (make/signoff.sh). It takes hours and runs outside
CI.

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

The pending list ([signoff/pending](signoff/pending)) holds the die's four
misses in the release run r18 (above). What else stays open:

- Two of the misses have fixes on main after the release, not yet built
  (the drc marker on FITST's top edge has none yet): the flow's constraints give `ring_in` and `ring_latch` the scan
  port budget against clk_scan, so the stages repair their hold (78436d7),
  and the clock-tree stage joins the delay cells' supply pins itself, since
  `global_connect` skips a dont_touch instance (0a20069), which also lets
  the IR check run again. Both need the die rebuilt (the first from its floorplan) and a new release run.
- A round of flow/eco.tcl whose first edit is a cell or pin swap crashes
  (signal 11 in `grt::GlobalRouter::addDirtyNet`: r16's fourth round, r17's
  third). The die therefore has two such rounds and then a scripted resize
  (eco3, flow/eco_resize.tcl), which took r18 from -0.209 to +0.102 ns.
  The crash itself is not understood: removing the guides, placement
  parasitics or a created net did not avoid it, and loading the guides
  did, but then `repair_design` stopped on RSZ-0074.
- Margins: func slow setup +0.102 ns meets the rounds' +0.1 ns target; hold
  at fast is +0.062 ns against +0.08 ns, on a removal check that hold repair
  does not take.
- Global route: the die reads -2.261 ns after repair (r18), in the fit
  accumulator's adder paths; the ECO rounds close the rest, starting from
  -1.619 ns after detailed routing.
- The kit's extra rules run in a run of their own, as at a release, since
  one of their decks takes over an hour on the die. On r18's GDS
  (top-r18-extra, 103 minutes) they fail only on the same M2.b marker as
  top-r18; r16's GDS passed them (top-r16-extra).
- signoff times the standard cells with the flow platform's copy of the
  kit's Liberty (revision 0.1.3); the kit in the PDK carries 0.1.4, which
  read 0.09 ns slower on r13e's worst setup path. The flow follows signoff.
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
