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

<img src="runs/havre_gbb_place_r2.png" width="360" alt="placed die, run r2">

The [Havre-GBB specification](doc/plan.rst) gives the function, clocking,
resets and derived budgets, [Havre-GBB interfaces](doc/interface.rst) the
ports, registers, memories and record, and the
[design review](doc/design_review.rst) the faults found in the plan and what
covers them. [Havre-GBB runs](runs/runs.rst) lists the flow runs.

## Status

The design is not signed off. Both levels are placed; neither is routed.
The bench passes all 11 runs on the RTL, with every record equal to the
reference model's, and the die is about 2.6 times the planned cell count.
TAPS is 9. TAPS 7 would come nearest the planned count (16,280 cells in
the partition's unit synthesis, against 17,745 at 9 and 20,867 at 11), but
it leaves the die far above 31,500 and the cases and runs are at 9, so the
sizing step is open.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.333 ns | partition placed WNS +0.425 ns (r1); top placed WNS -5.47 ns (r2) | r1 1efb2a2, r2 c08423f |
| Placed setup on clk_core | no worse than -0.42 ns per level | met in `gbb_corr`, missed at the top | r1, 1efb2a2 |
| Cells, both levels as placed | about 31,500 | 81,716 (60,193 top + 21,523 partition) | r2 c08423f, r1 |
| Flat utilization | 52% | 51.9% at floorplan, 53.5% placed (r1) | r2 c08423f |
| Die | fixed at RTL freeze | 3,387 x 2,504 um (not frozen) | r2, c08423f |
| Read latency L1 / L5 | at most 7, equal | 7 / 7 | bench workload run, c08423f |
| Fit window (all 16 epochs in one block, 8 iterations) | at most 4,800 cycles | 2,773 | bench workload run, c08423f |
| Record window | at most 6,000 cycles | 2,884 | bench workload run, c08423f |
| Block time | at most 6,144 cycles | 4,305 | bench workload run, c08423f |
| Records against the reference model | bit-exact | 64 of 64 (workload), 4 of 4 (single) | bench, c08423f |
| Routing, IR drop, DRC, LVS | clean, 3% per rail | not run | |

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
with a line `N passed, M failed`. A clean run took 24 minutes on 8 threads,
most of it in the two mutant runs.

The bench is tb/havre_gbb_tb.sv (11 runs) with an extra bench in test mode,
tb/havre_gbb_test_tb.sv. The project's own checks beside `signoff` are the
flow's `check_flow` and `check_floorplan` and a four-state Icarus run on the
synthesized netlists (`make four-state`).

Other targets:

| Target | What it does |
|---|---|
| `make ci-corr`, `make check-top` | flow of a level through placement and its checks |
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

- The top misses setup at placement by 5.47 ns (run r2): chains of weak
  fanout buffers on high-fanout nets of a wire-length-driven placement, and
  the forwarded output clock before the clock tree. See the run record
  "Run r2: top placement after the fit, observable and sum rework".
- Area: the fit unit (22,458 cells), the engine lanes and the sum unit are
  well above their planned size.
- Mutants: 24 of 30 caught at the top and 25 of 30 in the partition (bar 26
  at each level), listed in signoff/pending with their survivors. The control
  mutants pass at both levels.
- The bench's 11 runs take 46 s together in signoff's run, over the 40 s
  that the bench rules ask for (signoff notes it; gate simulation and
  mutants run slower for it).
- Scan chains are not stitched, and there is no clock tree, routing, GDS or
  full sign-off run yet. The capture-mode timing run, the scan shift
  simulation, flat timing across the levels and the electromigration and IR
  scripts are planned with them and do not exist yet.
- The partition's grid has Metal1 rails and TopMetal1 pins, but not yet the
  planned Metal5 straps (pdngen reports PDN-0179 for Metal5 straps parallel
  to the rails).
