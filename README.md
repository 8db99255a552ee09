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

<img src="runs/gbb_corr_routed_r5.png" width="300" alt="routed correlator partition, run r5"> <img src="runs/havre_gbb_routed_r11.png" width="360" alt="routed die, run r11">

The [Havre-GBB specification](doc/plan.rst) gives the function, clocking,
resets and derived budgets, [Havre-GBB interfaces](doc/interface.rst) the
ports, registers, memories and record, and the
[design review](doc/design_review.rst) the faults found in the plan and what
covers them. [Havre-GBB runs](runs/runs.rst) lists the flow runs.

## Status

The die is not signed off. The correlator partition `gbb_corr` is signed
off: its whole `signoff` run corr-r11r ended `SIGNOFF PASS` with every
applicable check passed, on the layout of run r11 and the RTL of commit
6897ab7 (TAPS 7). The die has been routed, streamed out, sealed and filled
six times (runs r7 to r11). Run r11 is the first at TAPS 7, with the flop
cuts that bring the scan chains to 8 x 1,171 flops, and the first on a die
sized from that RTL (3,305 x 2,447 um). Its whole signoff run, top-r11,
passes placement, size, antennas, parasitics, grid, structure, bench,
corners, equivalence, constraints, clocks, exceptions, sdc, macros,
coverage, gatesim, routing, power, mutants and IR. It misses setup by
0.908 ns at the slow corner on the fit's amplitude product, which commit
6484d6f moves into its own cycle (not yet routed), and leaves 4 slew pins,
1 capacitance pin and the register correspondence with the RTL open. Its
crossings check failed on two entries whose register names had changed;
the entries are corrected and pass in their own run (see the run record).
See [Open items](#open-items) and [Run r11](runs/r11_taps7.rst). The
bench passes all 11 runs on the RTL with every record equal to the
reference model's.

The RTL is frozen from commit 6484d6f on, at the outline that run r11
measured: 825,811 um2 of top-level cells (flops at scan size), 341,401 um2
of partition cells and 864,118 um2 of SRAMs give an L of 3,907,608 um2 at
52.0% flat utilization, a core bounding box of 2,584.32 x 1,723.68 um with
the notch from (2,040.00, 1,481.76), a die of 3,305 x 2,447 um, and an east
pad row of 1,160.8 um below the notch for its 14 pads. Later RTL changes
need a reason from a report, a review or a failing test. The register
correspondence (see Open items) is expected to need one more change of that
kind: registers that the RTL keeps twice and synthesis merges.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup on `clk_core` | no worse than -0.42 ns per level | partition +0.551 ns, top -0.10 ns (r11), -0.06 ns with 6484d6f | r11 9df2190, trial on 6484d6f |
| Routed setup / hold, partition (signoff) | 0 / 0 | +0.694 / +0.074 ns, shift +32.36 ns, whole run passes | corr-r11r, layout of r11 |
| Routed setup / hold, die (signoff) | 0 / 0 | func slow -0.908 ns (79 endpoints), every other mode and corner met; hold met | top-r11 |
| Flat timing, die with partition | 0 | func slow -0.864 ns, func fast +1.039 ns, shift +0.732 / +4.972 ns; hold +0.023 ns but shift slow -0.017 ns | r11 |
| Global routing overflow | 0 | partition 0, die 0 | r11 |
| Router / DRC markers | 0 | partition 0 / 0; die 0 router markers, routing check passes, DRC see [signoff/pending](signoff/pending) | corr-r11r, top-r11 |
| LVS | clean | partition clean; die see [signoff/pending](signoff/pending) | corr-r11r, top-r11 |
| Cells as placed | about 31,500 | partition 24,771; top 64,613 standard cells placed (r11) | corr-r11r, r11 |
| Flat utilization | 52% | 52.0% at sizing | r11 |
| Die | fixed at RTL freeze | 3,305 x 2,447 um | r11 |
| Scan chains | 8, at most 1,200 flops each | 8 chains of 1,171 (9,368 flops), shift simulation passes on the final netlists of both levels | r11 |
| Read latency L1 / L5 | at most 7, equal | 7 / 7 | bench workload run |
| Fit window (16 epochs in one block, 8 iterations) | at most 4,800 cycles | 2,128 | bench workload run |
| Record window | at most 6,000 cycles | 2,238 | bench workload run |
| Block time | at most 6,144 cycles | 4,303 | bench workload run |
| Mutants caught (bar 85%) | 26 of 30 | top 28 of 30 (top-r11), partition 26 of 30 (corr-r11r) | |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 98.4% by its own bench, partition 100% / 100% | top-r11, corr-r11r |
| Static IR drop | 1% partition, 2% top | partition 0.066%; die passes, fed at its 16 core supply pads | corr-r11r, top-r11 |
| Electromigration (own check) | technology LEF limits | die 0.793 of the limit at worst (VSS Via1) | make em-top on top-r11 |
| Power (workload) | none given | partition 11.93 mW | corr-r11r |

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
with a line `N passed, M failed`. A clean clone of commit 3612b9f ran it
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

- Setup on the die misses by 0.908 ns at the slow corner in top-r11, on the
  fit accumulator's amplitude product (amplitude select and a 16 x 17
  multiply in one cycle, a long context net and 0.5 ns of clock skew).
  Commit 6484d6f gives the multiply its own cycle; a trial placement reads
  -0.06 ns, and the die has to be routed again with it.
- 4 pins over the slew limit and 1 over the capacitance limit, on nets that
  the second ECO round changed after its extraction. A third round on a
  fresh extraction crashed OpenROAD in r11 and is not in the flow.
- The register correspondence of the die's netlist and the RTL: 712 of
  6,674 registers differ in top-r11. Synthesis merges registers that the RTL
  keeps twice (the fit accumulator's phase registers, the output unit's
  read-wait and in-record flags), and the differences follow from those.
- The die's DRC in top-r11: density is clean with the new fill, but 118
  minimum-area markers sit inside the partition where the die's stream
  doubles the partition's via cells, and the bond pads carry 809
  recommended exit-length markers. LVS of the die had not finished when
  this was written (it passed in top-r10).
- Flat timing reads -0.017 ns of hold in shift at the slow corner at the
  head of chain 3 (`if_data[3]` to `u_core.u_sum.stage3[46]_reg/SCD`),
  which signoff reads as met.
- Area: the die is about 2.7 times the planned cell count at any TAPS,
  mostly the fit unit, the sum queue and the ring's shadow and status
  registers.
- The flow leaves the forwarded clock's output checks out of its two-corner
  repair, since it mixes the corners in that clock's latency; signoff times
  them one corner at a time.
- Two bench-visible mutants of the top survive in top-r11
  (`gbb_corr_lane.sv:307` and `gbb_if_link.sv:128`, both reasoned as
  unobservable in the bench's commit 2776b95 message and run record), and
  four in the partition's run.
- The bench's 11 runs took 42 to 45 s in all on the loaded machine, against
  40 s.
