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

<img src="runs/gbb_corr_routed_r5.png" width="300" alt="routed correlator partition, run r5"> <img src="runs/havre_gbb_routed_r7.png" width="360" alt="routed die, run r7">

The [Havre-GBB specification](doc/plan.rst) gives the function, clocking,
resets and derived budgets, [Havre-GBB interfaces](doc/interface.rst) the
ports, registers, memories and record, and the
[design review](doc/design_review.rst) the faults found in the plan and what
covers them. [Havre-GBB runs](runs/runs.rst) lists the flow runs.

## Status

The die is not signed off, and the RTL is not frozen. The correlator
partition `gbb_corr` is signed off: its whole `signoff` run corr-r7c ended
`SIGNOFF PASS` with every applicable check passed, on the layout of run r7
and the RTL and bench of commit 3388fd1. The die has been
routed, streamed out, sealed and filled twice (runs r7 and r8) and run
through signoff both times (r7's run was ended by the machine's memory
limit before its DRC verdict, and r8's DRC was still running when this was
written). In r8 the bench, coverage, equivalence,
gate-level, crossing, structure, constraint, power and IR checks pass, the
only timing miss is one 32-bit add in the observables unit (-1.125 ns at the
slow corner), and the open layout items are the pad ring's supply nets,
antenna diodes after the last ECO round, a few slew and SRAM load limits
and one clock slew. The bench passes all 11 runs on the RTL with every
record equal to the reference model's. TAPS is 9: TAPS 7 would come nearest
the planned cell count, but the die is far above 31,500 cells at any TAPS,
so the sizing step is open.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup on `clk_core` | no worse than -0.42 ns per level | partition +0.158 ns, top -0.15 ns (r6), -0.34 ns (r8) | r5 a227109, r6 5b542b6, r8 branch 3876a77 |
| Routed setup / hold, partition (signoff) | 0 / 0 | +0.706 / +0.056 ns, shift +32.37 ns, whole run passes | corr-r7c, layout of r7 |
| Routed setup / hold, die (signoff) | 0 / 0 | func slow -1.125 ns on one add, every other mode and corner met; hold met | top-r8 |
| Flat timing, die with partition | 0 | func slow -0.883 ns on the same add, func fast and shift met, hold +0.028 ns (r7: -8.49 ns on the scan inputs) | r8, r7 |
| Global routing overflow, die | 0 | 0 | r7, r8 |
| Router / DRC markers | 0 | partition 0 / 0; die 0 router markers, DRC see runs/r8_die_gated_scan_in.rst | corr-r7, top-r8 |
| LVS | clean | partition clean; die: one top wire on the partition's inner Metal3 (r7) | corr-r7, top-r7 |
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

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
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

- Setup on the die: the add into `p_raw` in `gbb_obs` misses by 1.125 ns at
  the slow corner in r8 (0.317 ns in r7). Its operand `d1` stays for the whole
  sequence, so the add can be split over two steps in the RTL.
- The pad ring: the corners' and fillers' rails are nets of their own
  (`*_RING`, from `connect_by_abutment`), while the pads' supply pins are on
  VDD, VSS, IOVDD and IOVSS. With the pad straps of r8 this shows as two
  shorts and four unfed nets. pdngen's `-connect_to_pads` drew no strap, so
  flow/pad_straps.tcl draws them after routing.
- Antennas after the ECO rounds (r8: 56 nets). The ECO stage now repairs them
  after its route, which r8's second round did not have yet.
- A few nets over the slew limit and SRAM outputs over their 64 fF limit
  after the load buffers (r8: 14 and 10 pins at the slow corner), and the
  clock slew at the scan lockup latches (413 ps against 150 ps).
- The register correspondence of the die's netlist and the RTL (r7: 472 and
  407 registers without a partner), and one top-level wire on the
  partition's inner Metal3 (r7 LVS).
- Scan chains are 1,399 to 1,400 flops long against 1,200: 11,198 flops do
  not fit 8 chains of 1,200, so the limit needs about 1,600 fewer flops.
- Area: the die is about 2.7 times the planned cell count, mostly the fit
  unit, the sum queue and the ring's shadow and status registers.
- The flow leaves the forwarded clock's output checks out of its two-corner
  repair, since it mixes the corners in that clock's latency; signoff times
  them one corner at a time (+0.96 ns in top-r7).
