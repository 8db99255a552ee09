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

<img src="runs/gbb_corr_routed_r16.png" width="300" alt="routed correlator partition, run r16"> <img src="runs/havre_gbb_routed_r16.png" width="360" alt="routed die, run r16">

The [Havre-GBB specification](doc/plan.rst) gives the function, clocking,
resets and derived budgets, [Havre-GBB interfaces](doc/interface.rst) the
ports, registers, memories and record, and the
[design review](doc/design_review.rst) the faults found in the plan and what
covers them. [Havre-GBB runs](runs/runs.rst) lists the flow runs. A chip team
that takes the die or the partition starts from the
[integration notes](doc/integration.rst), the [pad list](doc/pads.rst) and the
[bus plan](doc/bus_plan.rst).

## Status

Run r16 built both levels with `make signoff` from an empty build folder
(commit 04a236e) and was continued in that folder on later commits as its
faults were fixed, each stage kept by the content of its inputs (see
[Run r16](runs/r16_release_run.rst)). It is not the single clean run that a
release needs, so release 1.0 is not made yet.

- The partition is signed off on r16's layout, which the flow built from
  synthesis: its whole run corr-r16 (commit 84a648f) ended
  `SIGNOFF PASS gbb_corr: 28 passed`, with setup +0.219 ns, hold
  +0.069 ns, LVS and drc clean, IR 0.069%, 11.89 mW, mutants 27 of 30
  (control 17 of 20) and coverage 100%.
- The die is not signed off. Its whole run top-r16 on r16's final database
  and GDS (commit 84a648f) passed 28 checks: slack (setup +0.0595 ns, hold
  +0.0576 ns), electrical, gatesim with the bench's test-mode run on the
  stitched netlist, drc (0 markers), LVS (28 of 28), antenna, IR (0.373%),
  power (60.47 mW), mutants (28 of 30, control 19 of 20), coverage and
  goals. It failed clocks: in shift mode the ring and IF trees reach their
  registers about 1.3 ns before the core tree, and the port registers'
  skew reads 1.325 ns against 1.2 ns (signoff/pending). It also failed
  levels, on an earlier failed partition run that it found first; with that
  run moved aside, levels passes on the same checkout.
- The die's own checks on r16's final database: flat timing func slow
  +0.059 ns and hold +0.058 ns, the capture cycle passes, the scan shift
  simulation passes on both levels' final netlists, the four-state run and
  both floorplan checks pass. The die's flow checks fail on one item: 19
  cells in the row under the notch have no VSS rail before fillers (the
  fix is on main after r16 and needs the die rebuilt from its floorplan).
- `make handoff` built all 24 views of both levels from r16's final
  databases and its check passed.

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
| Routed setup / hold, partition (signoff) | 0 / 0 | +0.219 / +0.069 ns, whole run passes | corr-r16, r16 (84a648f) |
| Routed setup / hold, die (signoff) | 0 / 0 | +0.0595 / +0.0576 ns (the whole run fails on clocks) | top-r16, r16 (84a648f) |
| Flat timing, die with partition | 0 | setup func +0.059 / +0.770 ns, shift +0.623 / +5.281 ns (slow / fast); hold at least +0.058 ns | r16, signoff's corner factors |
| Capture cycle of the scan test | 0 | setup +0.623 / +5.281 ns, hold +0.100 / +0.058 ns (slow / fast) | r16 |
| Global routing overflow | 0 | partition 0, die 0 | r16 |
| Router / DRC markers | 0 | partition 0 / 0; die 0 / 0; extra rules passed (decks 0 to 4 report 0) | corr-r16, top-r16, top-r16-extra |
| LVS | clean | partition clean (9 of 9); die clean (28 of 28) | corr-r16, top-r16 |
| Cells as placed | about 31,500 | partition 24,771; top 64,613 standard cells placed (r11) | corr-r11r, r11 |
| Flat utilization | 52% | 51.9% at the fixed outline | r13 sizing, fixed from b589291 |
| Die | fixed at RTL freeze | 3,302 x 2,447 um (8,079,994 um2), goal met | top-r16 |
| Scan chains | 8, at most 1,200 flops each | 8 chains of 1,175 to 1,176 (9,405 flops), shift simulation passes on the final netlists of both levels | r16 |
| Read latency L1 / L5 | at most 7, equal | 7 / 7 | bench workload run |
| Fit window (16 epochs in one block, 8 iterations) | at most 4,800 cycles | 2,199 | bench workload run, 905d385 |
| Record window | at most 6,000 cycles | 2,310 | bench workload run, 905d385 |
| Block time | at most 6,144 cycles | 4,303 | bench workload run |
| Mutants caught (bar 85%) | 26 of 30 | top 28 of 30 by the main bench alone (control 19 of 20); partition 27 of 30 (control 17 of 20) | top-r16, corr-r16 |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.3% by its own bench, partition 100% / 100% | top-r16, corr-r16 |
| Static IR drop | 1% partition, 2% top | partition 0.069%; die 0.373% (VDD), fed at its 16 core supply pads | corr-r16, top-r16 |
| Electromigration (own check) | technology LEF limits | partition 0.573 of the limit (VDD Via1); die 0.754 (VSS Via1), 0 of 762,761 segments over | make em-corr on corr-r16, make em-top on top-r16 |
| Power (workload) | none given | die 60.47 mW (typical corner, test=workload); partition alone 11.89 mW | top-r16, corr-r16 |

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
clone of commit 69702fc ran it with an empty HOME in 985 s (niced, beside
the extra rules' run of top-r16-extra) and printed `8 passed, 0 failed`.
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

The pending list ([signoff/pending](signoff/pending)) holds the die's
misses in run r16 (above). What else stays open:

- Release 1.0: one `make signoff` of one commit from an empty build folder,
  ending `SIGNOFF PASS` on both levels. r16 started so, but went on in the
  same folder over five commits.
- The die's setup and hold margins are thin on r16: +0.059 ns at func slow
  (after the scripted resize of one buffer) and +0.058 ns at fast, on a
  removal check that hold repair does not take.
- The third ECO round's fanout buffer read 0.9 ns kinder on the placement
  estimate than extracted. A fourth ECO round of the same kind crashed in
  its first setup repair (signal 11 in the global router's callback under
  a cell swap); the scripted resize stage eco4 stands in, with a list that
  names r16's instances and stops a rebuild that names them otherwise.
- Global route: on the current flow's own placement and tree the die read
  -2.232 ns after repair (r16), in the fit accumulator's adder paths; the
  30% margins took r15's tree from -0.975 to -0.496 ns. The ECO rounds
  close the rest; the global-route stage repairs no setup.
- The row under the notch lost its upper VSS rail east of the notch's west
  edge (19 cells in r16 reach the grid through the fillers' rails). The
  floorplan on main after r16 keeps that rail; it has passed placement and
  the flow checks, not routing or signoff.
- The kit's extra rules run in a run of their own, as at a release, since
  one of their decks takes over an hour on the die. On r16's final GDS they
  pass (top-r16-extra, 132 minutes). Deck 5's 89 M2.d and 19 M3.d markers,
  which signoff does not count, lie inside the black-box partition's
  outline; in top-r15-extra the files showed signoff's flattened copy
  there without vias that the die's GDS has.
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
