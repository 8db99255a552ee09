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

<img src="runs/gbb_corr_routed_r5.png" width="300" alt="routed correlator partition, run r5"> <img src="runs/havre_gbb_place_r4.png" width="360" alt="placed die, run r4">

The [Havre-GBB specification](doc/plan.rst) gives the function, clocking,
resets and derived budgets, [Havre-GBB interfaces](doc/interface.rst) the
ports, registers, memories and record, and the
[design review](doc/design_review.rst) the faults found in the plan and what
covers them. [Havre-GBB runs](runs/runs.rst) lists the flow runs.

## Status

The design is not signed off, and the RTL is not frozen. The correlator
partition `gbb_corr` is routed, streamed out and run through every signoff
check (runs r3 and r5): in r5 every layout, deck, timing and logic check
passed, and the gate-level ring run, one mutant and the record are open. The die is
placed and has its clock trees. Its global routing did not converge with
CTX under the notch line (run r4); with CTX moved to the north arm's top
edge it converged with no overflow (run r6), but the die has no detailed
routing, GDS or signoff run yet. The bench passes all 11 runs on the RTL with every record
equal to the reference model's. TAPS is 9: TAPS 7 would come nearest the
planned cell count, but the die is far above 31,500 cells at any TAPS, so
the sizing step is open.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup on `clk_core` | no worse than -0.42 ns per level | partition +0.158 ns, top -0.08 ns (r4), -0.15 ns (r6) | r5 a227109, r4 2f24aec, r6 5b542b6 |
| Setup after the clock tree | 0 | partition +0.191 ns, top -0.29 ns | r5, r6 5b542b6 |
| Global routing overflow, die | 0 | 0 with CTX at the north arm's top edge (r4: not converged) | r6 5b542b6 |
| Routed setup / hold, partition (signoff) | 0 / 0 | +0.674 / +0.058 ns, shift +32.34 ns | r5 a227109 |
| Cells as placed | about 31,500 | top 60,193 (r2) + partition 26,482 (r5, with ties and buffers) | r2, r5 |
| Flat utilization | 52% | 52.0% at sizing, 53.6% placed | r4 2f24aec |
| Die | fixed at RTL freeze | 3,387 x 2,504 um (not frozen) | r4 |
| Scan chains | 8, at most 1,200 flops each | 8 chains of 1,399 to 1,400 (11,198 flops) | r4 |
| Read latency L1 / L5 | at most 7, equal | 7 / 7 | bench workload run, a227109 |
| Fit window (16 epochs in one block, 8 iterations) | at most 4,800 cycles | 2,773 | bench workload run, a227109 |
| Record window | at most 6,000 cycles | 2,884 | bench workload run, a227109 |
| Block time | at most 6,144 cycles | 4,305 | bench workload run, a227109 |
| Mutants caught (bar 85%) | 26 of 30 | top 27, partition 25 | mut-top2 and mut-corr on fde8b80 |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.0% (cov-top on fde8b80), partition 100% / 100% (r5) | |
| Static IR drop | 1% partition, 2% top | partition 0.061%; die not routed | r5 signoff |
| DRC / LVS | clean | partition 0 markers / clean; die not streamed | r5 signoff |
| Power (workload) | none given | partition 12.90 mW | r5 signoff |

## Building and testing

The project needs the tools on the `chip` machine image: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, the IHP SG13G2 kit at `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

Test command (what CI runs):

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
flow of `gbb_corr` through placement with its checks, `signoff run --early`
on the placed partition and on the top's synthesized netlist, and the
floorplan check on the top after scan replacement and the grid, and ends
with a line `N passed, M failed`. A clean clone of commit 10ef29b ran it
with an empty HOME in about 30 minutes, beside other runs on the machine,
and printed `8 passed, 0 failed`; most of the time goes to the two mutant
runs.

The bench is tb/havre_gbb_tb.sv (11 runs) with an extra bench in test mode,
tb/havre_gbb_test_tb.sv. The project's own checks beside `signoff` are the
flow's `check_flow` and `check_floorplan` (utilization, keep-outs, pin
sides, macro orientation, routing layers and the scan chains traced in the
netlist), a four-state Icarus run on the synthesized netlists
(`make four-state`), the scan shift simulation of both levels
(`make scan-shift`), the capture-mode timing script and the flat timing
script.

Other targets:

| Target | What it does |
|---|---|
| `make ci-corr`, `make check-top` | flow of a level through placement and its checks |
| `make gds-corr`, `make handoff-corr` | the partition routed and streamed out, and its views per corner |
| `make gds-top` | the die routed, streamed out, sealed and filled |
| `make scan-shift` | scan shift simulation of both levels' final netlists |
| `make views-corr` | the partition's abstract LEF and Liberty views |
| `make pictures` | layout pictures of the placed levels |
| `make cases` | regenerate tests/cases from the reference model |
| `make model-test` | the reference model's own tests |
| `make four-state` | four-state run: no control output unknown after reset |

Build output goes to `build/`, which can be a link to a cache folder. A
stage reruns when the content of its inputs changes.

## Open items

Every check that cannot pass yet stands in [signoff/pending](signoff/pending)
with its reason. The main ones:

- The die: repair at global route and detailed routing of run r6, its GDS,
  seal ring and fill (flow/seal_fill.py, tried on a test die only), and its
  signoff runs in both modes are the next work. The floorplan places no
  bond pads yet.
- Gate-level simulation from random power-up states: the bench now gives the
  power-up reset as an edge and sets up every channel it enables, and most
  runs pass from random starts on the RTL; the ring run still shows records
  of a channel that the bench did not enable.
- Scan chains are 1,399 to 1,400 flops long against 1,200: 11,198 flops do
  not fit 8 chains of 1,200, so the limit needs about 1,600 fewer flops.
- The partition catches 25 of 30 mutants (bar 26). Four survivors change
  only the partition's own ports, which the top-level bench cannot see, and
  one needs a directed G2 case.
- Area: the die is about 2.7 times the planned cell count, mostly the fit
  unit, the sum queue and the ring's shadow and status registers.
- The flow SDC times the forwarded `out_clk` with both corners loaded, which
  mixes them in its latency; sign-off judges it one corner at a time.
- Not yet run on routed netlists: the scan shift simulation, the four-state
  run, flat timing across the levels (flow/flat_timing.tcl) and the
  capture-mode timing (flow/capture_timing.tcl, run on the die's clock-tree
  database: setup +0.114 ns, hold +0.024 ns). No electromigration script
  exists yet; signoff's `ir` check judges the static drop.
