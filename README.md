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

<img src="runs/gbb_corr_routed_r5.png" width="300" alt="routed correlator partition, run r5"> <img src="runs/havre_gbb_routed_r10.png" width="360" alt="routed die, run r10">

The [Havre-GBB specification](doc/plan.rst) gives the function, clocking,
resets and derived budgets, [Havre-GBB interfaces](doc/interface.rst) the
ports, registers, memories and record, and the
[design review](doc/design_review.rst) the faults found in the plan and what
covers them. [Havre-GBB runs](runs/runs.rst) lists the flow runs.

## Status

The die is not signed off, and the RTL is not frozen. The correlator
partition `gbb_corr` is signed off: its whole `signoff` run corr-r7c ended
`SIGNOFF PASS` with every applicable check passed, on the layout of run r7
and the RTL and bench of commit 3388fd1. The die has been routed, streamed
out, sealed and filled five times (runs r7 to r10). Its latest whole signoff
run, top-r10 (RTL and flow of commit 1ef8be4 but for the I/O feed points),
passes bench, coverage, equivalence, structure, crossings, placement,
macros, routing, antennas, LVS, constraints and exceptions. What it leaves open is
small: setup misses by 0.003 ns on one endpoint at the slow corner, 14 nets
are over the slew limit and 3 clock pins over the clock slew limit, and the
I/O supplies needed feed points (a grid-only run, top-r10-grid, passes with
them). See [Open items](#open-items) for the rest. The bench passes all 11
runs on the RTL with every record equal to the reference model's. TAPS is 9:
TAPS 7 comes nearest the planned cell count, since the die is far above
31,500 cells at any TAPS, and that change is on its way together with the
flop count that the scan chains need.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup on `clk_core` | no worse than -0.42 ns per level | partition +0.158 ns, top -0.15 ns (r6), -0.34 ns (r8) | r5 a227109, r6 5b542b6, r8 branch 3876a77 |
| Routed setup / hold, partition (signoff) | 0 / 0 | +0.706 / +0.056 ns, shift +32.37 ns, whole run passes | corr-r7c, layout of r7 |
| Routed setup / hold, die (signoff) | 0 / 0 | func slow -0.003 ns on one endpoint, every other mode and corner met; hold met (top-r8: -1.125 ns) | top-r10 |
| Flat timing, die with partition | 0 | func slow +0.136 ns, func fast +0.761 ns, shift +0.931 / +4.962 ns; hold at least +0.015 ns | r10 |
| Global routing overflow, die | 0 | 0 | r7 to r10 |
| Router / DRC markers | 0 | partition 0 / 0; die 0 router markers, routing check passes, DRC see [signoff/pending](signoff/pending) | corr-r7, top-r10 |
| LVS | clean | partition clean; die clean | corr-r7, top-r10 |
| Cells as placed | about 31,500 | top 60,193 (r2) + partition 26,556 (r7, with ties and buffers) | r2, corr-r7 |
| Flat utilization | 52% | 52.0% at sizing, 53.6% placed | r4 2f24aec |
| Die | fixed at RTL freeze | 3,400 x 2,511 um (not frozen) | r6, r7 |
| Scan chains | 8, at most 1,200 flops each | 8 chains of 1,399 to 1,400 (11,198 flops), shift simulation passes on the final netlists of both levels | r7, r8 |
| Read latency L1 / L5 | at most 7, equal | 7 / 7 | bench workload run |
| Fit window (16 epochs in one block, 8 iterations) | at most 4,800 cycles | 2,773 | bench workload run |
| Record window | at most 6,000 cycles | 2,884 | bench workload run |
| Block time | at most 6,144 cycles | 4,305 | bench workload run |
| Mutants caught (bar 85%) | 26 of 30 | top 27 (top-r8-mut), partition 26 (corr-r7c) | |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.0%, partition 100% / 100% | top-r7-func, corr-r7c |
| Static IR drop | 1% partition, 2% top | partition 0.060%; die passes, fed at its 16 core supply pads | corr-r7c, top-r8 |
| Power (workload) | none given | partition 12.90 mW | corr-r7c |

## Building and testing

The project needs the tools on the `chip` machine image: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, the IHP SG13G2 kit at `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

Test command (what CI runs):

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
flow of `gbb_corr` through placement with its checks, `signoff run --early`
on the placed partition and on the top's synthesized netlist, and the
floorplan check on the top after scan replacement and the grid, and ends
with a line `N passed, M failed`. A clean clone of commit f3a4bde ran it
with an empty HOME in 29 minutes, beside other runs on the machine, and
printed `8 passed, 0 failed`; most of the time goes to the two mutant
runs.

The bench is tb/havre_gbb_tb.sv (11 runs) with an extra bench in test mode,
tb/havre_gbb_test_tb.sv. The project's own checks beside `signoff` are the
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
| `make scan-shift` | scan shift simulation of both levels' final netlists |
| `make flat-timing` | flat timing of the die with the partition inside, both modes, slow and fast |
| `make em-corr`, `make em-top EM_TOP_RUN=...` | DC electromigration of the supply nets on a signoff run's IR currents |
| `make power-sources` | the die's supply feed points for signoff, from the final database |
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

- Setup on the die misses by 0.003 ns on one endpoint at the slow corner
  (top-r10), and 14 nets that the second ECO round changed after its
  extraction are over the slew limit. One more ECO round on the routed
  database, after a fresh extraction, is the fix.
- Clock slew: 217 ps against 150 ps at three `clk_ring` register pins in
  `gbb_ring` (top-r10).
- The register correspondence of the die's netlist and the RTL: 757 of
  8,130 registers differ in top-r10 (2,385 in top-r8), mostly the fit
  unit's accumulator sums and the output unit's hold words, behind a few
  registers whose bits synthesis still trims or re-encodes.
- The die's DRC has never finished inside a session (top-r7 ran out of
  memory, top-r8 and top-r10 were still in the decks). LVS of the die
  passes in top-r10, with the partition taken from its passing run.
- Scan chains are 1,399 to 1,400 flops long against 1,200: 11,198 flops do
  not fit 8 chains of 1,200, so the limit needs about 1,600 fewer flops.
- Area: the die is about 2.7 times the planned cell count, mostly the fit
  unit, the sum queue and the ring's shadow and status registers.
- The flow leaves the forwarded clock's output checks out of its two-corner
  repair, since it mixes the corners in that clock's latency; signoff times
  them one corner at a time (+0.96 ns in top-r7).
