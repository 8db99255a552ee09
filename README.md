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

<img src="runs/gbb_corr_routed_r21.png" width="300" alt="routed correlator partition, run r21"> <img src="runs/havre_gbb_routed_r21.png" width="360" alt="routed die, run r21">

The [Havre-GBB specification](doc/plan.rst) gives the function, clocking,
resets and derived budgets, [Havre-GBB interfaces](doc/interface.rst) the
ports, registers, memories and record, and the
[design review](doc/design_review.rst) the faults found in the plan and what
covers them. [Havre-GBB runs](runs/runs.rst) lists the flow runs. A chip team
that takes the die or the partition starts from the
[integration notes](doc/integration.rst), the [pad list](doc/pads.rst) and the
[bus plan](doc/bus_plan.rst).

## Status

Both levels are signed off by run r21 ([Run r21](runs/r21_release_run.rst)).
Run r21 was `make signoff` of commit 5eea21b from a clean checkout. The
pending list was empty.

- The partition: corr-r21 ended `SIGNOFF PASS gbb_corr: 28 passed`.
  - Setup +0.219 ns, hold +0.069 ns.
  - LVS and drc clean, IR 0.069%, 11.89 mW.
  - Mutants 27 of 30 (control 17 of 20), coverage 100%.
- The die: top-r21 ended `SIGNOFF PASS havre_gbb: 30 passed`.
  - Setup at func slow +0.084 ns, hold at func fast +0.012 ns.
  - drc 0 markers, LVS 28 of 28, IR 0.353% (VDD), port skew 0.312 ns
    against 1.2.
  - 60.73 mW, mutants 28 of 30 (control 19 of 20), coverage 99.5% / 99.3%.
- The extra rules on the same GDS, in a run of their own (top-r21-extra):
  drc passes, 863 rules with density and 0 markers.
- The project's own scripts on r21's databases all pass:
  - flow checks, scan shift, four-state;
  - flat timing and the capture cycle;
  - both floorplan checks;
  - electromigration (0.828 of the limit);
  - the hand-off check.
- make/signoff.sh ended with `make signoff: gbb_corr PASS, havre_gbb PASS,
  extra rules PASS, own scripts 10 passed 0 failed, 9276 s`.

How r21 was built:

- It ran in a copy of the build folder of run r20, `make signoff` of commit
  11ef702 from an empty folder. r20 passed the partition, then stopped in
  the die's fourth ECO stage: the router found a hold cell that drove
  nothing (DRT-0222).
- Commit 5eea21b changes only flow/eco_resize.tcl. By their content stamps,
  r21 kept r20's stages of the partition and of the die up to the second ECO
  round, and ran every later stage and every whole run again.
- No build of 5eea21b has yet run from an empty folder to the end.

Release 1.0 is commit 3942492 (tag `v1.0`), built by run r18
([Run r18](runs/r18_release_run.rst)), whose die missed four checks. Run r19
([Run r19](runs/r19_release_run.rst)) missed two, by one item each: a setup
path behind a hold cell, and a Metal2 notch at an SRAM pin. r21 passes both.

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
| Routed setup / hold, partition (signoff) | 0 / 0 | +0.219 / +0.069 ns, whole run passes | corr-r21, r21 (5eea21b) |
| Routed setup / hold, die (signoff) | 0 / 0 | +0.084 / +0.012 ns (func slow setup, func fast hold); shift +0.359 / +0.012 ns; whole run passes | top-r21, r21 (5eea21b) |
| Flat timing, die with partition | 0 | setup func +0.084 / +0.802 ns, shift +0.359 / +5.171 ns (slow / fast); hold func +0.250 / +0.012 ns, shift +0.099 / +0.012 ns | r21 (5eea21b), signoff's corner factors |
| Capture cycle of the scan test | 0 | setup +0.359 / +5.171 ns, hold +0.141 / +0.012 ns (slow / fast), passes | r21 (5eea21b) |
| Global routing overflow | 0 | partition 0, die 0 | r20 (stages kept by r21) |
| Router / DRC markers | 0 | partition 0 / 0; die 0 / 0 | corr-r21, top-r21 |
| LVS | clean | partition clean (9 of 9); die clean (28 of 28) | corr-r21, top-r21 |
| Cells as placed | about 31,500 | partition 24,739; top 67,776 standard cells in the final databases (signoff's count; r11 placed 24,771 and 64,613) | corr-r21, top-r21 |
| Flat utilization | 52% | 51.9% at the fixed outline | r13 sizing, fixed from b589291 |
| Die | fixed at RTL freeze | 3,302 x 2,447 um (8,079,994 um2), goal met | top-r21 |
| Scan chains | 8, at most 1,200 flops each | 8 chains of 1,175 to 1,176 (9,405 flops), shift simulation passes on the final netlists of both levels | r21 |
| Read latency L1 / L5 | at most 7, equal | 7 / 7 | bench workload run |
| Fit window (16 epochs in one block, 8 iterations) | at most 4,800 cycles | 2,199 | bench workload run, 905d385 |
| Record window | at most 6,000 cycles | 2,310 | bench workload run, 905d385 |
| Block time | at most 6,144 cycles | 4,303 | bench workload run |
| Mutants caught (bar 85%) | 26 of 30 | top 28 of 30 by the main bench alone (control 19 of 20); partition 27 of 30 (control 17 of 20) | top-r21, corr-r21 |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.3% by its own bench, partition 100% / 100% | top-r21, corr-r21 |
| Static IR drop | 1% partition, 2% top | partition 0.069%; die 0.353% (VDD), 0.297% (VSS) | corr-r21, top-r21 |
| Electromigration (own check) | technology LEF limits | partition 0.573 of the limit (VDD Via1); die 0.828 (VDD Via1), 0 of 759,924 segments over | make em-corr on corr-r21, make em-top on top-r21 |
| Power (workload) | none given | die 60.73 mW (typical corner, test=workload); partition alone 11.89 mW | top-r21, corr-r21 |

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
clone of commit 414f959 ran it with an empty HOME in 974 s, on an otherwise
idle machine, and printed `8 passed, 0 failed` (5eea21b: 935 s beside run
r21's die flow at 8 threads).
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

The pending list ([signoff/pending](signoff/pending)) is empty. What stays
open:

- r21 kept run r20's stages up to the die's second ECO round (above). No
  build of 5eea21b has run from an empty folder to the end.
- Margins: the ECO rounds and resize stages aim at +0.1 ns of setup and
  +0.08 ns of hold. top-r21 ends at +0.084 ns of setup and +0.012 ns of hold
  (func fast, `u_core.smst_wdata[11]_reg` to the SMST SRAM's `A_DIN[11]`).
  - The hold path runs through `hold29455`. eco3 shortened that delay cell
    from `sg13g2_dlygate4sd3_1` to `sg13g2_dlygate4sd1_1`, and hold at fast
    went from +0.077 to +0.009 ns.
  - The worst setup stayed at -0.213 ns through that step. The script's
    rule keeps a shortening that leaves hold at zero or above and the worst
    setup no worse. It asks neither a gain in setup nor hold above the
    rounds' margin.
- A round of flow/eco.tcl whose first edit is a cell or pin swap crashes
  (signal 11 in `grt::GlobalRouter::addDirtyNet`: r16's fourth round, r17's
  third).
  - The die therefore has two such rounds, then the scripted resize stages.
  - The crash itself is not understood. Removing the guides, the placement
    parasitics or a created net did not avoid it. Loading the guides did,
    but then `repair_design` stopped on RSZ-0074.
- Global route: the die reads -2.651 ns after repair (r20, equal to r19), in
  the fit accumulator's adder paths. Detailed routing leaves -2.294 ns, far
  from the aim of starting within about 0.1 ns of met, and the ECO rounds
  close the rest.
- The kit's extra rules run in a run of their own, as at a release, since
  one of their decks takes over an hour on the die (top-r21-extra: 6,518 s
  at `-j 4`).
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
  and in the control draw `gbb_corr.sv:401` and `:498`. Most change nothing
  at the die's pins. The loop reads Q only at the early, prompt and late
  taps and the fit reads only I, so the Q sums of
  taps 0 and 6 reach no unit. Stage 12 of the L1 generators feeds no chip.
  An inverted settings toggle fires on almost every cycle and only lands the
  same settings sooner. The fit's clock gate then runs while idle, and two
  flops have an input of 0 throughout every reset. `gbb_corr.sv:498` also
  counts a dropped block whose overrun pulse meets the first cycle of a core
  reset, a case whose outcome the specification leaves open.
- `gbb_corr_flush.sv:111` is caught by `test=sums` since the model's case
  `flush` runs there (run sig-bench-corr, the partition's lock, design,
  bench and mutants on commit fd0bf62: mutants 27 of 30, control 18 of 20).
  Channel 7's epoch in the last word of a block meets channel 8's in the
  first word of the same block, once with channel 7's end-of-slot flush in
  each entry of the flush queue. The mutant sends tap 6 of that flush to
  channel 15, and channel 7's next record differs from the model's. The
  top's mutants have not been run with this bench, and the top's draw may
  not hold this mutant.
- The bench's 12 runs took 32.9 s in all against 40 s, run one after
  another on one core of a loaded machine with the bench that run sig-bench
  built from commit fd0bf62. In the same conditions the runs that did not
  change took 5 to 25% longer than in run r21, whose top bench logs add up
  to 26.6 s. The flush case adds about 2.5 s to `test=sums`.
- The two indirect writes during a core reset, of which the second is
  refused and counted, now run at the end of `test=reset_core`, in
  mid-traffic. A third write after the release must be taken, which shows
  that the first one has left its wait. Whether the first write reached CTX
  is not read back at the pins.
