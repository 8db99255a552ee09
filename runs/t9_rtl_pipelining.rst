Trial runs t7 to t9: the die to global routing on pipelined RTL
===============================================================

The die of run r20 closed setup only through four ECO rounds after detailed
routing. At global routing, before any setup repair, it read -2.651 ns and
-131.4 ns TNS at the slow corner. The worst path ran 9.6 ns from
``u_fit.u_acc.read_tap[0]`` through the position subtract, the index add,
the range compare and the word add into ``acc_shape_en`` and
``acc_shape_addr``. Behind it stood the observable unit's snapshot
differences, ``p_smooth``, the solver's reciprocal, the loop's ``ef`` and
the lane multiplies of the fit accumulator.

Commits 60faa52 to 6d39f34 cut these paths in the RTL. Each trial below ran
``make grt-top havre_gbb_THREADS=3`` (synthesis to global routing, pinned to
three cores) in a build folder of its own, with the partition of run r21
copied in and left as it was. Flop counts are
scan flops at the top, and the partition adds 2,676.

======================= ============ ============= ============= =============
Stage                   r20          t7            t8            t9
======================= ============ ============= ============= =============
RTL                     11ef702      d1897c4       cf94b0b       6d39f34
Top flops (stitch)      6,729        6,817         6,851         6,853
Longest chain           1,176        1,187         1,191         1,192
Placed, ``clk_core``    -0.12 ns     -0.10 ns      -0.07 ns      -0.04 ns
Clock tree, clk_core    -0.49 ns     -0.02 ns      +0.04 ns      +0.04 ns
Global route, repaired  -2.651 ns    -0.892 ns     -0.736 ns     -0.630 ns
TNS at global route     -131.4 ns    -108.3 ns     -65.2 ns      -58.1 ns
Fit window (bench)      2,199        2,250         2,322         2,322
Record window (bench)   2,310        2,362         2,434         2,434
======================= ============ ============= ============= =============

The placed and clock tree rows give the worst ``clk_core`` path of each log.
The stage lines themselves read lower (-4.245 and -4.568 ns in t7,
-4.423 and -5.011 ns in t8, -4.304 and -4.544 ns in t9), because
before routing they include the output checks against the forwarded clock
``clk_out``, which r20 showed in the same way (-4.125 and -4.542 ns). Hold
after the clock tree stage reads -0.256 ns at the slow corner in t9
(+0.095 ns in r20, +0.135 ns in t8): hold repair reached +0.050 ns, and
the legalization after it moved cells by up to 241 um. Hold at global
routing reads -0.377 ns slow and -0.177 ns fast (r20 -0.479 and -0.110 ns),
which the ECO rounds repair.

Run t7 registered the shape position one slot ahead, split the lane
multiplies into registered halves in place of their operands, formed the
observable unit's differences from registered operands, decoded the solver
row and the prediction steps a cycle ahead, and folded the sign of ``ef``
into its accumulation. The fit path was gone. Its global route, read again
from its database per start and end register, left these groups on top:

============= ========= ==================================================
Worst (ns)    Endpoints Start, end
============= ========= ==================================================
-0.828        16        ``u_fit.delta_row``, ``u_fit.update_value``
-0.776        15        ``smst_wdata``, ``u_obs.multiplicand``
-0.742        9         ``u_solve.mantissa_row``, ``u_solve.recip``
-0.732        22        ``u_obs.time_now``, ``u_obs.multiplicand``
-0.699        4         ``u_acc.read_ray``, ``u_acc.position``
-0.670        11        ``u_acc.operand_phase``, ``u_acc.partial_high_1``
============= ========= ==================================================

Run t8 answered each of them. The fit unit's parameter update takes a cycle
more, the solver's divisor always sits in ``diagonal[0]``, both phase
operands are held in the observable unit (``smst_wdata`` sits at the SRAM's
pins), the time differences take registered borrows of their low halves,
and the ray delay is registered a slot before the position subtract. Its
groups at global routing:

============= ========= ==================================================
Worst (ns)    Endpoints Start, end
============= ========= ==================================================
-0.747        10        ``u_acc.operand_phase``, ``u_acc.partial_high_1``
-0.607        8         ``u_acc.operand_phase``, ``u_acc.partial_low_2``
-0.560        15        ``u_acc.tilt_turn``, ``u_acc.amp_product``
-0.560        4         ``u_fit.acc_sums``, ``u_solve.norm_shift``
-0.544        72        ``u_acc.product_first``, ``u_fit.acc_sums``
-0.497        29        ``rst_n``, ``fitst_wdata``
-0.360        1         ``smst_rdata``, ``u_obs.p_smooth``
-0.336        5         ``u_solve.operand_a``, ``u_solve.product``
-0.235        1         ``u_solve.diagonal``, ``u_solve.recip``
-0.131        3         ``sum1_rdata``, ``u_loop.early_power``
============= ========= ==================================================

The lane multiplies lead. At placement their select, ``operand_phase[1]``,
passed five buffers before the multiplexer, because the phase bits also
select the accumulators. Run t9 drives the operand multiplexers from three
select flops loaded a cycle ahead.

In t9 the flow's global route reads -0.630 ns and -58.1 ns TNS, with
``operand_phase[1]`` to ``acc_sums[383]`` (-0.63 ns) and ``select_late`` to
``partial_low_0[27]`` (-0.62 ns) on top. Read again from its database, where
the global route is run anew, the die reads -0.896 ns and -60.9 ns TNS,
because the wires from the SMST station moved:

============= ========= ==================================================
Worst (ns)    Endpoints Start, end
============= ========= ==================================================
-0.896        3         ``smst_rdata``, ``u_obs.p_raw``
-0.822        1         ``smst_rdata``, ``u_obs.raw_carry``
-0.637        116       ``u_acc.operand_phase``, ``u_fit.acc_sums``
-0.597        13        ``u_acc.select_late``, ``u_acc.partial_low_0``
-0.556        14        ``u_acc.tilt_turn``, ``u_acc.amp_product``
-0.546        10        ``u_acc.operand_phase``, ``u_acc.partial_low_2``
-0.523        8         ``u_acc.operand_phase``, ``u_acc.partial_high_1``
-0.506        6         ``u_solve.operand_b``, ``u_solve.product``
-0.440        4         ``u_fit.acc_sums``, ``u_solve.norm_shift``
-0.433        19        ``rst_n``, ``u_acc.side``
-0.272        3         ``sum1_rdata``, ``u_loop.early_power``
-0.150        4         ``u_obs.at_predict``, ``u_obs.p_smooth``
============= ========= ==================================================

Open after t9: the code word of STEP_RAW is still added to ``d1`` in
the step in which it arrives from the SMST station, the accumulators'
selects share the phase bits with the lane operands, and the lane, amplitude
and solver multiplies stay near -0.5 ns before the ECO rounds.

Not run: detailed routing, the ECO rounds and ``signoff`` beyond the lock,
design and bench checks. signoff's bench passed on the RTL of each trial
(``signoff run --only lock,design,bench``, 18 of 18 items).
The fit and record windows move by more than 2% from ``runs/signoff.csv``,
so the record check of the next whole run needs its figures renewed.
