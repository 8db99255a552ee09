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

<img src="runs/gbb_corr_routed_r22.png" width="300" alt="routed correlator partition, run r22 (r26 draws the same)"> <img src="runs/havre_gbb_routed_r26.png" width="360" alt="routed die, run r26">

The [Havre-GBB specification](doc/plan.rst) gives the function, clocking,
resets and derived budgets, [Havre-GBB interfaces](doc/interface.rst) the
ports, registers, memories and record, and the
[design review](doc/design_review.rst) the faults found in the plan and what
covers them. [Havre-GBB runs](runs/runs.rst) lists the flow runs. A chip team
that takes the die or the partition starts from the
[integration notes](doc/integration.rst), the [pad list](doc/pads.rst) and the
[bus plan](doc/bus_plan.rst).

## Status

Main is commit 0a284a0 and the documents after it. It mends the fault of
release 1.2 that loses an indirect write carried by the ring transfer that
sets `core_reset` (see Known issues below), with its test in the bench's
`test=reset_core`, and keeps run r27's layout mends. Its run r29
([Run r29](runs/r29_useful_skew.rst)), one `make signoff` in the build
folder of run r28 ([Run r28](runs/r28_write_in_reset_latch.rst)), signs both
levels off. r28 had left the die 0.077 ns short of setup in the fit's
`load_max` comparison. The die's flow now ends with stage eco5
(flow/eco_skew.tcl), which gives the registers still under the setup margin
a later clock through a buffer or delay cell ahead of their clock pins: 17
cells for 40 registers in r29. r29 reused the stages up to the second ECO
round, whose stamps matched 0a284a0's content, so it is no release run. The
pending list is empty.

- The partition: corr-r29 ended `SIGNOFF PASS gbb_corr: 28 passed`, with
  r26's figures (setup +0.219 ns, hold +0.069 ns, 11.89 mW).
- The die: top-r29 ended `SIGNOFF PASS havre_gbb: 30 passed`.
  - Setup at func slow +0.068 ns (`u_core.sum0_rdata[25]_reg/Q` to
    `u_core.u_fit.load_max[11]_reg/D`); hold at func fast +0.048 ns (at
    the L5 sample buffer's `A_DIN[1]`); shift slow setup +0.441 ns.
  - drc 0 markers, LVS 28 of 28, IR 0.436% (VDD), port skew 0.337 ns,
    clock slew 115.3 ps.
  - 71.70 mW, mutants 28 of 30 (control 19 of 20), coverage 99.3% / 98.9%;
    the bench, with the check in `test=reset_core`, and its gate-level
    runs pass.
- The extra rules on the same GDS, in a run of their own (top-r29-extra):
  drc passes, 863 rules with density, in 3,602 s.
- The project's own scripts on r29's databases: all 12 pass. The strict
  antenna reading passes (`12 Ant.b markers up to 220 (worst 201.24 ...)`,
  see Known issues) and so do the recommended top-metal rules, flat timing,
  the hand-off check, scan shift, four-state, both floorplan checks, the
  flow checks (synthesized utilization 52.8%), the capture cycle and
  electromigration (0.834 of the limit on the die).
- make/signoff.sh ended with `make signoff: gbb_corr PASS, havre_gbb PASS,
  extra rules PASS, own scripts 12 passed 0 failed, 4922 s`.

Release 1.2 is commit 9170754, signed off by its release run r26
([Run r26](runs/r26_release_run.rst)), one `make signoff` from a clean
checkout into an empty build folder. Its GDS carries the faults listed
under Known issues.

### Releases

A release is named by its commit, since the repository keeps branch main
alone.

| Release | Commit | Release run | Partition | Die | Open |
|---|---|---|---|---|---|
| 1.0 | 3942492 | r18 ([Run r18](runs/r18_release_run.rst)) | SIGNOFF PASS, 28 passed (corr-r18) | SIGNOFF FAIL: grid, ir, drc, slack (top-r18) | shift hold -0.871 ns at the ring's inputs; the scan clock delay cells' supply pins on no net, so no IR figure; one Metal2 space marker at FITST |
| 1.1 | 109956b | r22 ([Run r22](runs/r22_release_run.rst)) | SIGNOFF PASS, 28 passed (corr-r22) | SIGNOFF PASS, 30 passed (top-r22) | hold margin +0.012 ns; setup closed by four ECO stages after detailed routing; the items below |
| 1.2 | 9170754 | r26 ([Run r26](runs/r26_release_run.rst)) | SIGNOFF PASS, 27 passed (corr-r26) | SIGNOFF PASS, 29 passed (top-r26) | the known issues and the items below |

### Changes in release 1.2

Release 1.2 carries two groups of changes after release 1.1.

The first closes the die's timing ahead of detailed routing: the fit,
observable and loop units pipelined further (commits 60faa52 to 6d39f34,
reviewed as DR-17 to DR-21), planned clock trees with the two clock gates
copied onto the leaves of their sinks, reset and test-mode trees built at
placement, the forwarded clock's output checks timed in the flow's sessions
against `clk_core` at the toggle flop's clock pin, antenna repair repeated
after routing, and a delay-cell rule in flow/eco_resize.tcl. Run r23
([Run r23](runs/r23_release_attempt.rst)) failed the die on two of them,
which commit ced29bd mended.

The second mends six defects of the observable, fit, capture and
configuration logic, each with its test in the bench
([Run r25](runs/r25_defect_mends.rst)):

- The Hatch prediction takes the samples between a channel's two epochs
  from an 18-bit count that neither the week wrap nor a time set moves, and
  the Hatch difference is taken modulo 2^32.
- An SMST write to a channel that still owes a record waits until the
  record has written its SMST rows.
- Each Gauss-Newton iteration of the fit solves its 4 x 4 normal equations,
  reviewed as DR-22 to DR-27. The specification gives the fit's accuracy:
  0.02 chip with the loops closed at TAPS = 7, and 0.08 chip on the open-loop
  input with a reflection of half the amplitude 0.4 chip late, on which seven
  taps cannot place the direct ray closer.
- A restarted capture waits until the engine has finished its block, so it
  never writes the half that the engine reads.
- Time sets latched while capture is stopped no longer cancel in pairs. The
  last one loads on the first sample.

Run r25, one `make signoff` of commit 19279d9 from a fresh clone into an
empty folder, signed both levels off (`SIGNOFF PASS gbb_corr: 27 passed`,
`SIGNOFF PASS havre_gbb: 29 passed`), but the die's flow checks and its
floorplan check failed on one item, the synthesized utilization: 53.1% of
the L against 52% within 1 point. Commits 1272e18 and e2446c6 narrow the
fit solver's shifters, which takes the die to 52.8% with the solver's
function unchanged, and commit 939dc1e adds the model's case `range`, which
catches fit mutants that survived in r25. Run r26 of commit 9170754 then
passed everything: signoff at both levels, the extra rules and every own
script.

| Figure (die, slow corner) | Release 1.1 (r22, 109956b) | r23 (183c0b1) | r25 (19279d9) | Release 1.2 (r26, 9170754) |
|---|---|---|---|---|
| Placement | -0.12 ns (`clk_core`) | -0.10 ns | +0.057 ns | -0.038 ns |
| Clock trees, setup / hold slow / fast | -4.542 / +0.095 / +0.048 ns | +0.537 / +0.061 / +0.047 ns | +0.561 / +0.043 / +0.046 ns | +0.442 / +0.074 / +0.042 ns |
| `clk_core` latency mean, skew, levels | 4.027 ns, 1.171 ns, 20 | 3.268 ns, 0.422 ns, 11 | 3.267 ns, 0.438 ns, 11 | 3.269 ns, 0.443 ns, 11 |
| Global route after repair | -2.651 ns | -0.025 ns | -0.047 ns | -0.271 ns |
| Detailed route starts at (setup / hold slow / fast) | -2.294 / -0.565 / -0.150 ns | +0.215 / +0.068 / -0.061 ns | -0.428 / -0.199 / -0.158 ns | -0.047 / -0.118 / -0.099 ns |
| ECO stages that act after detailed routing | four | two | two | two |
| Final stage, setup / hold slow / fast | +0.084 / +0.099 / +0.012 ns | +0.334 / +0.104 / +0.040 ns | +0.134 / +0.112 / +0.079 ns | +0.109 / +0.092 / +0.074 ns |
| signoff on the die | PASS, 30 passed | FAIL: slack, antenna | PASS, 29 passed | PASS, 29 passed |
| Own scripts | all pass | flat timing fails | flow and floorplan checks of the die fail (utilization 53.1%) | all pass (utilization 52.8%) |
| Fit window / record window (workload) | 2,199 / 2,310 cycles | 2,322 / 2,434 cycles | 3,245 / 3,340 cycles | 3,245 / 3,340 cycles |
| Power (workload, typical) | 60.73 mW | 70.78 mW | 71.63 mW | 72.28 mW |

The RTL was declared frozen from commit 6484d6f on. Two later changes each
give top-r11's report line in their commit message: the register merge (rtl
item, 712 registers differ) and the registered fit update (slack item). A
third (1cb35ed and 84a648f) touches only simulation checks: the
functional-mode checks of gbb_obs, gbb_dump_queue, gbb_sum and gbb_out read
a package flag that the bench's test-mode run clears, after the partition's
gatesim failed there (run r16); both levels' synthesized netlists are
byte-identical with and without it. After release 1.1 the pipelining of the
fit, observable and loop units (60faa52 to 6d39f34) changed the RTL again,
as an architecture change with its own review (DR-17 to DR-21), and so did
the mends of the observable, fit, capture and configuration logic (e36a367
to 1272e18), whose fit solve had its own review (DR-22 to DR-27). The
outline is fixed at run r13's figures from commit b589291 on: a die of
3,302 x 2,447 um, a core bounding box of 2,581.92 x 1,723.68 um with the
notch from (2,038.08, 1,481.76), and a partition of 716.16 x 858.06 um. At
that outline 822,166 um2 of top-level cells (flops at scan size), 341,401 um2
of partition cells and 864,118 um2 of SRAMs fill the L of 3,903,761 um2 at
51.9% flat utilization.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup on `clk_core` | no worse than -0.42 ns per level | partition +0.749 ns; die -0.109 ns (TNS -2.222 ns). Placement leaves the forwarded clock's output checks out, since its latency through the toggle flop and the `out_clk` pad is only known with the trees built | r28 (bc5a1f9), reused by r29 |
| Routed setup / hold, partition (signoff) | 0 / 0 | +0.219 / +0.069 ns, whole run passes | corr-r29 |
| Routed setup / hold, die (signoff) | 0 / 0 | func +0.068 / +0.048 ns (slow setup, fast hold), whole run passes; shift +0.441 / +0.048 ns | top-r29 |
| Flat timing, die with partition | 0 | setup func +0.068 / +0.739 ns, shift +0.441 / +5.112 ns (slow / fast); hold func +0.147 / +0.048 ns, shift +0.094 / +0.048 ns | r29, signoff's corner factors |
| Capture cycle of the scan test | 0 | setup +0.441 / +5.112 ns, hold +0.094 / +0.048 ns (slow / fast), passes | r29 |
| Global routing overflow | 0 | partition 0, die 0 | r28, reused by r29 |
| Router / DRC markers | 0 | partition 0 / 0; die 0 / 0 | corr-r29, top-r29 |
| LVS | clean | partition clean; die clean (28 of 28) | corr-r29, top-r29 |
| Cells as placed | about 31,500 | partition 24,739; top 71,295 standard cells in the final databases (signoff's count) | corr-r29, top-r29 |
| Flat utilization | 52% | 52.8% from the synthesized cells at the fixed outline (within 1 point) | r29's flow checks |
| Die | fixed at RTL freeze | 3,302 x 2,447 um (8,079,994 um2), goal met | top-r29 |
| Scan chains | 8, at most 1,200 flops each | 8 chains of 1,192 to 1,193, shift simulation passes on the final netlists of both levels (9,537 scan flops at the top) | r29 |
| Read latency L1 / L5 | at most 7, equal | `FIGURE l1_read_latency_cycles 7`, `FIGURE l5_read_latency_cycles 7` | top-r29's bench; its gate-level runs pass |
| Fit window (16 epochs in one block, 8 iterations) | at most 4,800 cycles | `FIGURE fit_window_cycles 3245` | top-r29's bench |
| Record window | at most 6,000 cycles | `FIGURE record_window_cycles 3340` | top-r29's bench |
| Block time | at most 6,144 cycles | `FIGURE block_cycles 4303` | top-r29's bench |
| Mutants caught (bar 85%) | 26 of 30 | top 28 of 30 by the main bench alone (control 19 of 20); partition 27 of 30 (control 18 of 20) | top-r29, corr-r29 |
| Coverage, lines / branches | 90% / 90% | top 99.3% / 98.9% by its own bench, partition 100% / 100% | top-r29, corr-r29 |
| Static IR drop | 1% partition, 2% top | partition 0.069%; die 0.436% (VDD), 0.379% (VSS) | corr-r29, top-r29 |
| Electromigration (own check) | technology LEF limits | partition 0.573 of the limit (VDD Via1); die 0.834 (VSS Via1), 0 of 805,233 segments over | make em-corr and make em-top in r29 |
| Power (workload) | none given | die 71.70 mW (typical corner, test=workload); partition alone 11.89 mW | top-r29, corr-r29 |

The table gives main's run r29, which is no release run. Release 1.2's
figures are in [Run r26](runs/r26_release_run.rst), release 1.1's in
[Run r22](runs/r22_release_run.rst), and the runs between them in
[Run r23](runs/r23_release_attempt.rst),
[Trial runs t10 to t12](runs/t12_merged_trials.rst),
[Run r25](runs/r25_defect_mends.rst),
[Run r27](runs/r27_antenna_ring.rst) and
[Run r28](runs/r28_write_in_reset_latch.rst).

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
clone of commit 0a284a0 ran it with an empty HOME in 583 s on an otherwise
idle machine and printed `8 passed, 0 failed`.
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
does not make. Two checks on the die's final GDS add to signoff's own
antenna and DRC checks. `make antenna-strict` runs the kit's antenna deck
with a diode counted only from the metal layer that joins it to the gate,
and `make drc-recommended` runs the kit's DRC runner with its recommended
rules (TM2.bR among them) on the TopMetal1, TopVia1, TopMetal2 and TopVia2
tables. The kit's TM2.bR misses two TopMetal2 lines that are both wider
than 5 um, since its separation check is shielded and each line shields
itself, so the check runs a copy of the kit's DRC folder in which that
separation is transparent.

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
| `make antenna-strict` | the strict antenna deck on the die's final GDS or on LAYOUT_GDS (top cell LAYOUT_TOP), into LAYOUT_OUT; cumulative metal ratios up to 220 may stand |
| `make drc-recommended` | the kit's DRC runner with recommended rules on the top metal and via tables, on the same GDS |
| `make layout-checks-selftest` | both layout checks on small layouts from tests/layout_cases.py, each once failing and once passing |
| `make power-sources` | the die's supply feed points for signoff, from the final database |
| `make mode-timing` | the die's final database timed as signoff times it, one mode and corner a session |
| `make capture-timing` | the capture cycle of the scan test on the routed, extracted die |
| `make layer-rc` | layer RC of the routed die for the estimates (flow/rc/havre_gbb.layer_rc) |
| `make clock-trees` | per clock tree of a built database: sink latency, skew and levels in both modes, and each clock gate's latency against its sinks (CLOCK_DB, CLOCK_LEVEL) |
| `make views-corr` | the partition's abstract LEF and Liberty views |
| `make pictures` | layout pictures of the placed levels |
| `make cases` | regenerate tests/cases from the reference model |
| `make model-test` | the reference model's own tests |
| `make four-state` | four-state run: no control output unknown after reset |

Build output goes to `build/`, which can be a link to a cache folder. A
stage reruns when the content of its inputs changes.

## Known issues

Release 1.2 carries three faults that signoff does not show. Main mends
all three, and no release carries the mends yet.

Release 1.2 (and every release before it) loses an indirect write that
travels in the same ring transfer as the `core_reset` = 1 that starts a
core reset, and then takes a second write latched during that reset where
it should refuse and count it. The write request waited only for the
synchronized unit reset, which follows the configuration word's
`core_reset` by two core cycles, so for one cycle the CTX, SHAPE, FITST or
SMST port could grant a write that its own reset then cleared. A host of
release 1.2 sends `core_reset` and its writes in separate transfers. On
main the request also waits for `core_reset` itself (gbb_cfg.sv,
gbb_rst.sv), and the bench's `test=reset_core` checks the case at the pins:
with the earlier RTL it reads `refused_count` 0 where 1 is due, and the
old carrier phase in the channel's first record.

Release 1.2's GDS (run r26) also breaks two rules of the kit that signoff
does not check.

- Antenna: the kit's antenna deck, read so that a diode or a driver counts
  only from the metal that joins it to the gate (`make antenna-strict`),
  puts six nets over the ratio limit of 200. `u_core.u_corr/blk_time[2]`
  reads 565 on Metal4 and `u_core.u_corr/ctx_rdata[42]` 262 on Metal3. The
  SRAM pins `u_core.u_shape.u_macro/A_ADDR[7]`, `A_ADDR[0]` and `A_ADDR[1]`
  read 250, 240 and 236, and `u_core.u_sb_l5.u_macro/B_ADDR[1]` 240, all on
  Metal4.
- `havre_gbb:drc:rule/TM2.bR`: 2 of "Min. space beside a line wider than
  5.0 um, over a run of more than 50.0 um, is 5.0 um", at (1650.96, 344.88)
  and (1650.96, 2104.56), the south and north sides of the core ring.

These figures are those of the fault report. The two checks were not run
here on release 1.2's GDS. The GDS of runs r27, r28 and r29 pass both
readings. The strict antenna reading of r28 and r29 lists two points 2 um
apart, at
(1145.485, 1843.840) and (1145.485, 1841.875), at a ratio of 201.24, under
the 220 that may stand.

## Open items

The pending list ([signoff/pending](signoff/pending)) is empty.

Open on main (run r29):

- The die's setup at func slow is +0.068 ns (top-r29), under the ECO
  stages' margin of 0.1 ns, and its fast hold +0.048 ns, under their
  0.08 ns, at the L5 sample buffer's `A_DIN[1]` as in r28. Global routing
  read -0.603 ns (r28), and the setup closes only at eco5, through a later
  clock at 40 registers of the fit: the 24 `load_max` flops, 15 of the
  solver's entries and `u_acc.partial_low_1[18]`.
- eco5 judges its trials on the extracted wires with each new net's load
  estimated from its pins' box and a mean capacitance per um. In r29 it
  read +0.110 ns before routing, and the routed wires gave +0.068 ns.
- r29 reused the stages up to the die's second ECO round from r28's
  folder, so main has no release run, and release 1.2 stays the last
  release.
- A third round of flow/eco.tcl on the die crashes in the resizer (signal
  11 in `grt::GlobalRouter::addDirtyNet` or `getPinGridPositions`), as in
  r16 and r17. In r28 it crashed with every move set that was tried, down to
  `sizeup` alone (Run r28).
- The antenna repair on routed wires routes the nets of its second and
  later repairs from Metal3 up. It was seen to clear only the one case of
  r28's first ECO round (two nets, then one).
- The bench checks the write in the latch that sets `core_reset` for the
  CTX target only. SHAPE, FITST and SMST writes share the one request that
  the mend gates, but a loss on those targets would not be seen.
- A latch that clears `capture_run` and carries a time set was reasoned
  safe from the RTL (the IF unit reset reaches `pad_valid` an `if_clk`
  edge before the set could load), not simulated.
- The strict antenna reading takes about an hour on the die and runs only
  in `make signoff`, not in CI. A pass gives no ratio for the nets that
  stay under 200.
- `make drc-recommended` runs the kit's recommended rules of the
  TopMetal1, TopVia1, TopMetal2 and TopVia2 tables only.
- The diodes at the macros' pins stand 20 to 60 um from the pin, since the
  macros' halos keep cells 20 um off their edges. The router decides the
  layer on which a diode joins its pin, and the strict reading on the GDS
  is what shows that it joins low enough.
- Hold repair in the die's ECO rounds leaves the resizer with routes built
  from the routed wires, which missed pins of one net in r27 (RSZ-0074).
  The repair after it reads the placement estimate instead; the cause
  inside the resizer is not understood.

Open on release 1.1 only (run r22):

- Margins: the ECO rounds and resize stages aim at +0.1 ns of setup and
  +0.08 ns of hold. top-r22 ends at +0.084 ns of setup and +0.012 ns of hold
  (func fast, `u_core.smst_wdata[11]_reg` to the SMST SRAM's `A_DIN[11]`).
  The hold path runs through `hold29455`, which eco3 shortened from
  `sg13g2_dlygate4sd3_1` to `sg13g2_dlygate4sd1_1` for no gain in worst
  setup (-0.213 ns before and after). Release 1.2's resize rule no longer
  allows that.
- The die closes setup through four ECO stages after detailed routing,
  which starts at -2.294 ns (global route -2.651 ns).
- `test=core_reset_writes` is in release 1.1's bench but not in
  design.json's run list, so signoff never ran it there, and
  `gbb_corr_flush.sv:111` survives in the partition's control draw.

Open on release 1.2 (run r26):

- The die's global route reads -0.271 ns (TNS -1.549 ns) in r26, in the
  fit accumulator's lane products (`u_core.u_fit.u_acc.select_term_3_reg`
  to `partial_low_0[22]_reg`), and its repair takes 1,354 s. The RTL of
  that path did not change after r25, which read -0.047 ns there: the
  netlist and placement moved with the solver's change. Detailed routing
  starts at -0.047 ns, inside the aim of -0.15 ns, and its first ECO round
  adds 187 hold buffers.
- Utilization margin is 0.2 point (52.8% of the L from the synthesized
  cells against 53.0%), so any added logic needs area found elsewhere.
- The die's worst setup at signoff is in shift mode (+0.109 ns), on the
  8 ns path delay from `rst_n` through the reset tree into the CTX write
  data select, just above the ECO rounds' setup margin of 0.1 ns, so no
  round acted on it.
- The fit's accuracy on the open-loop input of the specification is 0.08
  chip, and the bench's case of exact triangles reads 1,272 of the 1,310
  units that the limit allows. Seven taps meet two exact triangles along a
  line of solutions there, so the taps cannot place the direct ray closer.
  The accuracy figures are for noiseless input. With noise of 100 against a
  peak of 3,000 the model's d1 varies by about 0.04 chip. Without a signal
  d1 runs to its limit of half a chip, and once the signal returns the fit
  finds the direct ray more slowly than from a fresh start (typically ten to
  twenty epochs).
- TAPS is fixed at 7, where the schedule gives a fit window of 3,455
  cycles and the bench measures 3,245. `tests/run_taps.sh`, outside make and
  CI, runs the bench on a copy of the tree built at TAPS 9 or 11. On commit
  9170754 all twelve runs pass at 7, 9 and 11, with fit windows of 3,245,
  3,891 and 4,671 cycles and record windows of 3,340, 3,986 and 4,766
  (model/README.rst, Other TAPS). Only the RTL bench was run at 9 and 11:
  no synthesis, timing, gate-level run, mutants or coverage.
- At TAPS = 11 the workload's fit window is about 120 cycles over the
  schedule's figure for its dump spread (4,671 against 4,547), because the
  schedule (model/fit_budget.py) counts 40 cycles of loading per channel at
  every TAPS. The engine's slots take 268 cycles in the bench, and at that
  spacing the schedule plus the measured excess gives about 4,680 cycles
  against the host's 4,800. The schedule's worst case of 4,735 cycles, which the
  specification also uses for the SMST write hold, assumes 256-cycle slots
  and does not include the excess, so it is not a bound at TAPS = 11. No
  worse dump pattern than the workload's was searched for.
- The observable unit's sample count advances with the blocks that the
  engine takes, so a block dropped for an overrun shortens dT by 2,048
  samples for a channel whose epochs straddle it, and epochs 2^18 samples
  (6.6 ms) or more apart wrap the count. The specification states both.
- The bench cannot see at the pins that the host's word is kept after an
  SMST write that waited behind a record (the next epoch restarts the
  smoothing and rewrites the row), and it checks the time set that lands
  after a capture restart to within two blocks, since the status snapshot
  and the block start cross clock domains.
- The ECO rounds judge the nets that their own edits touch on placement
  estimates. In r23 the second round read `u_core.u_smst.u_macro/A_DIN[36]`
  fixed (+0.107 ns) on the estimate of `u_core.smst_wdata[36]` (0.120 pF,
  0.090 pF extracted), and the final database read +0.040 ns there.
- `stitch_lockup_7_1/GATE_N` leaves the clock-tree stage over the 150 ps
  clock slew limit at typical (247.2 ps in r23, 352.9 ps in r26), and each
  first ECO round buffers its net.
- Power rose from 60.73 mW (top-r22) to 70.78 mW (top-r23), 71.63 mW
  (top-r25) and 72.28 mW (top-r26). The die's electromigration figure was
  0.828 of the limit in r22, 0.960 in r23 and 0.799 in r25 (VDD Via1), and
  0.829 in r26 (VSS Via1). The share of the added
  registers and of the clock-gate copies is not measured.
- Scan-enable hold is thin after the reset trees: +0.009 ns at global route
  in run t6, left to the ECO rounds' hold repair.
- With the gate copies the partition's outputs read -0.344 ns of setup on
  16 endpoints at global route of run t5 on placed views (r20: -0.203 ns
  on 9), since the partition's flops run about 0.33 ns after the top's
  ungated leaves.
- The observable unit loads the old sample count in the last step of dPhi
  times `K`, which relies on both `K` constants giving a zero Booth digit in
  that step. A change of constant would break it without a failing check.
- The flush case catches `gbb_corr_flush.sv:111` only through channel 7's
  fit, the one unit that reads tap 6. With the new fit solve it stopped
  doing so (the partition's control draw read 17 of 20 on 1272e18), since
  channel 7's fit sat at negative delays where tap 6 reads the triangle's
  foot. Commit 7b894e1 puts channel 7's signal 0.2 chip above its code NCO
  at 56 dB-Hz with `fit_damp` 0, and the draw reads 18 of 20 again; in the
  model both meetings of the case are caught on 39 of 40 seeds.
- With `fit_damp` 0 channel 7's fitted d1 in the flush case alternates by
  about 0.1 chip between consecutive epochs, and some fits step back and
  forth between d1 and d2 by 400 to 500 units. The accuracy table of the
  specification does not cover this behaviour.
- A round of flow/eco.tcl whose first edit is a cell or pin swap crashes
  (signal 11 in `grt::GlobalRouter::addDirtyNet`: r16's fourth round, r17's
  third).
  - The die therefore has two such rounds, then the scripted resize stages.
  - The crash itself is not understood. Removing the guides, the placement
    parasitics or a created net did not avoid it. Loading the guides did,
    but then `repair_design` stopped on RSZ-0074.
- The kit's extra rules run in a run of their own, as at a release, since
  one of their decks takes over an hour on the die (top-r22-extra: 7,260 s
  at `-j 4`).
- signoff times the standard cells with the flow platform's copy of the
  kit's Liberty (revision 0.1.3); the kit in the PDK carries 0.1.4, which
  read 0.09 ns slower on r13e's worst setup path. The flow follows signoff.
- Area: the die is about 2.7 times the planned cell count at any TAPS,
  mostly the fit unit, the sum queue and the ring's shadow and status
  registers.
- Mutants that the bench does not catch: at the top `gbb_corr_lane.sv:307`,
  `gbb_if_link.sv:128` and, in the control draw, `gbb_fit.sv:103` (28 of
  30, control 19 of 20); in the partition's run `gbb_corr_nco.sv:139`,
  `gbb_corr_lane.sv:271` and `:256`, and in the control draw
  `gbb_corr.sv:401` and `:498` (27 of 30, control 18 of 20), in top-r26
  and corr-r26 as in the CI run of commit 0234700. Most change nothing at the die's pins. The loop
  reads Q only at the early, prompt and late taps and the fit reads only I,
  so the Q sums of taps 0 and 6 reach no unit. Stage 12 of the L1
  generators feeds no chip. An inverted settings toggle fires on almost
  every cycle and only lands the same settings sooner. The fit's clock gate
  then runs while idle, and two flops have an input of 0 throughout every
  reset. `gbb_corr.sv:498` also counts a dropped block whose overrun pulse
  meets the first cycle of a core reset, a case whose outcome the
  specification leaves open.
- `test=sums` runs the model's case `flush`: channel 7's epoch in the last
  word of a block meets channel 8's in the first word of the same block,
  once with channel 7's end-of-slot flush in each entry of the flush queue.
  `gbb_corr_flush.sv:111` sends tap 6 of that flush to channel 15, which
  only the fit reads. The top's draw holds no mutant of that line.
- The bench's 12 runs took 33.1 s of simulation in all against 40 s in
  top-r26 (signoff's `rtl_simulation_s`, on a machine loaded by the run's
  other checks). The tests of the six mends added about 7 s, and the case
  `range` about 5 ms of simulated time to `test=single`.
- `test=reset_core` runs two indirect writes during a core reset in
  mid-traffic, of which the second is refused and counted, and a third
  after the release, which must be taken and so shows that the first has
  left its wait. Whether that first write reached CTX is not read back at
  the pins. The write carried by the latch that sets `core_reset`, which
  the run checks last, is read back in the channel's first record.
