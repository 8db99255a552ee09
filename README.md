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

<img src="runs/gbb_corr_routed_r19.png" width="300" alt="routed correlator partition, run r19"> <img src="runs/havre_gbb_routed_r19.png" width="360" alt="routed die, run r19">

The [Havre-GBB specification](doc/plan.rst) gives the function, clocking,
resets and derived budgets, [Havre-GBB interfaces](doc/interface.rst) the
ports, registers, memories and record, and the
[design review](doc/design_review.rst) the faults found in the plan and what
covers them. [Havre-GBB runs](runs/runs.rst) lists the flow runs. A chip team
that takes the die or the partition starts from the
[integration notes](doc/integration.rst), the [pad list](doc/pads.rst) and the
[bus plan](doc/bus_plan.rst).

## Status

The die is not signed off yet. Release 1.0 is commit 3942492 (tag `v1.0`),
built once by run r18 with `make signoff` from a clean checkout into an
empty build folder ([Run r18](runs/r18_release_run.rst)); its die missed
four checks. Run r19 rebuilt commit 997a43d, with fixes for three of them,
the same way ([Run r19](runs/r19_release_run.rst)). Its partition signs off
again, and its die misses two checks by one item each. Both have fixes on
main, shown on r19's own database by run r19e and not yet by a clean
rebuild.

- The partition: corr-r19 ended `SIGNOFF PASS gbb_corr: 28 passed`, with
  setup +0.219 ns, hold +0.069 ns, LVS and drc clean, IR 0.069%, 11.89 mW,
  mutants 27 of 30 (control 17 of 20) and coverage 100% (r18's figures
  again).
- The die: top-r19 ended `SIGNOFF FAIL havre_gbb (not signed off): 28
  passed; failed: drc, slack`. It passes grid, ir (VDD 0.353%), clocks
  (port skew 0.312 ns against 1.2), LVS (28 of 28), electrical, gatesim,
  power (60.73 mW), mutants and coverage, and hold in every mode, the ring's
  inputs in shift mode included. Its misses: func setup at the slow corner,
  -0.011 ns on one endpoint, behind a hold cell that the clock-tree stage
  put on the launching net; and one drc marker (Metal2 space) at a pin on
  the FITST SRAM's top edge, a corner-to-corner notch that the router does
  not see. Each is a row of signoff/pending.
- The die's own checks on r19's final database: flow checks, scan shift,
  four-state, the capture cycle, both floorplan checks, electromigration
  (0.828 of the limit) and the hand-off check pass; flat timing fails on
  the same setup path.
- Run r19e: on r19's database, the fourth ECO stage of 4092b27 and the
  stream of 7f3f197, then the die's whole run top-r19e, which passed 30
  checks (slack with setup +0.089 ns and hold +0.053 ns, drc with 0
  markers) and failed only record, which compared it with r18's recorded
  figures. It is not a clean rebuild, and no `make signoff` has shown the
  two fixes yet.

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
| Routed setup / hold, partition (signoff) | 0 / 0 | +0.219 / +0.069 ns, whole run passes | corr-r19, r19 (997a43d) |
| Routed setup / hold, die (signoff) | 0 / 0 | -0.011 / +0.079 ns (setup missed at func slow on one endpoint; hold met in every mode); +0.089 / +0.053 ns with eco4 on r19's database | top-r19, r19 (997a43d); top-r19e |
| Flat timing, die with partition | 0 | setup func -0.011 / +0.802 ns, shift +0.359 / +5.171 ns (slow / fast); hold func +0.250 / +0.063 ns, shift +0.099 / +0.063 ns (setup missed on the same path as signoff's) | r19 (997a43d), signoff's corner factors |
| Capture cycle of the scan test | 0 | setup +0.359 / +5.171 ns, hold +0.141 / +0.079 ns (slow / fast), passes | r19 (997a43d) |
| Global routing overflow | 0 | partition 0, die 0 | r19 |
| Router / DRC markers | 0 | partition 0 / 0; die 0 / 1 (M2.b at FITST's top edge), 0 / 0 with the notch fill on r19's database | corr-r19, top-r19, top-r19e |
| LVS | clean | partition clean (9 of 9); die clean (28 of 28) | corr-r19, top-r19 |
| Cells as placed | about 31,500 | partition 24,771; top 64,613 standard cells placed (r11) | corr-r11r, r11 |
| Flat utilization | 52% | 51.9% at the fixed outline | r13 sizing, fixed from b589291 |
| Die | fixed at RTL freeze | 3,302 x 2,447 um (8,079,994 um2), goal met | top-r19 |
| Scan chains | 8, at most 1,200 flops each | 8 chains of 1,175 to 1,176 (9,405 flops), shift simulation passes on the final netlists of both levels | r19 |
| Read latency L1 / L5 | at most 7, equal | 7 / 7 | bench workload run |
| Fit window (16 epochs in one block, 8 iterations) | at most 4,800 cycles | 2,199 | bench workload run, 905d385 |
| Record window | at most 6,000 cycles | 2,310 | bench workload run, 905d385 |
| Block time | at most 6,144 cycles | 4,303 | bench workload run |
| Mutants caught (bar 85%) | 26 of 30 | top 28 of 30 by the main bench alone (control 19 of 20); partition 27 of 30 (control 17 of 20) | top-r19, corr-r19 |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.3% by its own bench, partition 100% / 100% | top-r19, corr-r19 |
| Static IR drop | 1% partition, 2% top | partition 0.069%; die 0.353% (VDD), 0.297% (VSS) | corr-r19, top-r19 |
| Electromigration (own check) | technology LEF limits | partition 0.573 of the limit (VDD Via1); die 0.828 (VDD Via1), 0 of 760,059 segments over | make em-corr on corr-r19, make em-top on top-r19 |
| Power (workload) | none given | die 60.73 mW (typical corner, test=workload); partition alone 11.89 mW | top-r19, corr-r19 |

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
clone of commit b7bab35 ran it with an empty HOME in 865 s, on an idle
machine, and printed `8 passed, 0 failed`.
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

The pending list ([signoff/pending](signoff/pending)) holds the die's two
misses in run r19 (above). What else stays open:

- Both misses have fixes on main after 997a43d, shown on r19's database by
  run r19e and not yet by a clean `make signoff`: a fourth ECO stage (eco4,
  4092b27) that shortens or bypasses a hold cell on a path under the setup
  margin and resizes again on eco3's own extraction, and a notch fill at
  macro pins in the stream (7f3f197).
- A round of flow/eco.tcl whose first edit is a cell or pin swap crashes
  (signal 11 in `grt::GlobalRouter::addDirtyNet`: r16's fourth round, r17's
  third). The die therefore has two such rounds and then the scripted
  resize stages. The crash itself is not understood: removing the guides,
  placement parasitics or a created net did not avoid it, and loading the
  guides did, but then `repair_design` stopped on RSZ-0074.
- Margins: the resize stages aim at +0.1 ns of setup on the wires they
  read, and routing the resized cells' nets again took r19 from +0.101 to
  -0.011 ns; hold at fast is +0.079 ns (top-r19) against the rounds' +0.08.
- Global route: the die reads -2.651 ns after repair (r19), in the fit
  accumulator's adder paths; the ECO rounds close the rest, starting from
  -2.294 ns after detailed routing.
- The kit's extra rules run in a run of their own, as at a release, since
  one of their decks takes over an hour on the die. On r19's GDS
  (top-r19-extra, 105 minutes) they fail only on the same M2.b marker as
  top-r19, as on r18's; r16's GDS passed them (top-r16-extra). They have
  not run on a GDS with the notch fill.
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
- The bench holds a run, `test=core_reset_writes` (two indirect writes
  during a core reset), that design.json does not list, so signoff has
  never run it. The interface's rule that the second of them is refused and
  counted rests on the RTL alone.
