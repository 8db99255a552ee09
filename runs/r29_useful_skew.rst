Run r29: useful skew for the fit's load_max comparison
======================================================

Run r28 laid out the mend of the write in the latch that sets ``core_reset``
and left the die 0.077 ns short of setup at func slow (top-r28): seventeen
``u_core.u_fit.load_max`` flops behind the comparison that reads
``sum0_rdata``, and two solver entries. A third ``flow/eco.tcl`` round on
that database crashed in the resizer in four trials (Run r28). Those flops
had room for useful skew, hold into them at least +0.284 ns at fast and
setup from them at least +4.289 ns at slow.

Commit 0a284a0 adds the die's stage eco5 (``flow/eco_skew.tcl``) between
eco4 and the final stage. It reads eco4's extraction and gives the
registers still under the setup margin (0.1 ns) a later clock: a buffer or
delay cell between their clock net and their clock pins, one cell for the
registers of one clock net. Where the later clock takes the hold slack of a
register's scan input under the hold margin (0.08 ns), a delay cell goes
ahead of that scan input alone. Each trial is timed on the extracted wires,
with the new nets' loads estimated from their pins' box, and stands only if
it raises the sum of the setup shortfalls, leaves worst setup no worse, keeps
the group's data inputs at or above the hold margin (or no worse where they
were under it), leaves hold no worse overall and puts no clock pin over
142.5 ps at typical. No repair command runs. The routing half of the
scripted ECOs moved to ``flow/eco_route.tcl``, shared with
``flow/eco_resize.tcl``. An instance that only had pins moved to other nets
now loses the wires of those nets alone, which took the stage from 193
nets routed again to 38 in the trials below.

Trials on r28's eco4 database
-----------------------------

Each ran the stage at 8 threads in a scratch folder with its own
extraction of eco4, and then timed the routed result as signoff times it
(``flow/mode_timing.tcl``, one mode and corner a session).

===== ============================================ ============== =================== =================
Trial Rule                                         Before routing After routing,      After routing,
                                                   (slow setup)   func slow setup     fast hold
===== ============================================ ============== =================== =================
skew1 new nets without load, all nets of an edited +0.104 ns      +0.110 ns           +0.035 ns
      register routed again (193)
skew3 as skew1, with the group's hold rule; only   +0.104 ns      +0.109 ns           +0.035 ns
      the changed nets routed again (38)
skew4 as skew3, with the new nets' estimated load  +0.110 ns      +0.068 ns           +0.048 ns
===== ============================================ ============== =================== =================

In skew1 and skew3 the rule, blind to the new nets' wire, chose
``sg13g2_dlygate4sd2_1`` on four clock nets and ``sg13g2_buf_1`` for the
eight ``load_max`` flops of ``clkbuf_leaf_859``. Routed, that ``buf_1``
delayed ``u_core.u_fit.load_max[23]_reg`` enough that its scan input from
``u_core.u_fit.load_neg_reg`` held by +0.035 ns at fast, under the margin
and under the die's +0.048 ns. With the estimated load (skew4) the rule chose
``sg13g2_dlygate4sd1_1`` on those four nets and ``sg13g2_buf_2`` on that leaf,
and fast hold stayed at +0.048 ns, on ``u_core.u_sb_l5.u_macro/A_DIN[1]`` as
before. Shift mode read +0.441 ns of setup at slow and +0.048 ns of hold at
fast in skew4. The estimate read 0.042 ns more setup than the routed wires
gave.

The run
-------

r29 is one ``make signoff`` of commit 0a284a0 in the build folder of r28.
The stamps of both levels' stages up to eco2 matched 0a284a0's content and
were reused. eco3 and eco4 ran again, since they now read
``flow/eco_route.tcl``, and found nothing to resize, as in r28. eco5 took
531 s and made the same choices as trial skew4:

====================== ========================================== =========
Cell                   Clock net                                  Registers
====================== ========================================== =========
sg13g2_dlygate4sd1_1   u_core.u_fit.u_icg.u_cell_clone_369_gclk   3
sg13g2_dlygate4sd1_1   u_core.u_fit.u_icg.u_cell_clone_370_gclk   1
sg13g2_dlygate4sd1_1   u_core.u_fit.u_icg.u_cell_clone_364_gclk   4
sg13g2_dlygate4sd1_1   u_core.u_fit.u_icg.u_cell_clone_367_gclk   3
sg13g2_dlygate4sd1_1   u_core.u_fit.u_icg.u_cell_clone_143_gclk   1
sg13g2_dlygate4sd1_1   u_core.u_fit.u_icg.u_cell_clone_371_gclk   2
sg13g2_buf_2           clknet_leaf_859_u_core.clk_core_regs       8
sg13g2_buf_1           u_core.u_fit.u_icg.u_cell_clone_122_gclk   2
sg13g2_buf_1           u_core.u_fit.u_icg.u_cell_clone_366_gclk   3
sg13g2_buf_1           u_core.u_fit.u_icg.u_cell_clone_124_gclk   1
sg13g2_buf_1           clknet_leaf_192_u_core.clk_core_regs       4
sg13g2_buf_1           u_core.u_fit.u_icg.u_cell_clone_119_gclk   1
sg13g2_buf_1           u_core.u_fit.u_icg.u_cell_clone_120_gclk   1
sg13g2_buf_1           u_core.u_fit.u_icg.u_cell_clone_307_gclk   1
sg13g2_buf_1           u_core.u_fit.u_icg.u_cell_clone_145_gclk   2
sg13g2_buf_1           clknet_leaf_198_u_core.clk_core_regs       2
sg13g2_buf_1           u_core.u_fit.u_icg.u_cell_clone_146_gclk   1
====================== ========================================== =========

That is 17 clock cells for 40 registers, all in the fit (the 24
``load_max`` flops, 15 of ``u_solve``'s entries and
``u_acc.partial_low_1[18]``), and 3 delay cells at scan inputs
(``load_max[10]``, ``load_max[20]`` and ``entry[5][10]``).
Setup at slow read -0.077 ns (TNS -0.652) before and +0.110 ns on the
estimate after; hold stayed +0.094 / +0.048 ns (slow / fast). 40 nets were
routed again, with 0 routing violations and 0 antenna violations. The final
stage read setup +0.068 ns and hold +0.094 / +0.048 ns, 0 of 7,602 clock
pins over 150 ps at typical (worst ``u_core.u_corr/clk``, 118.4 ps), and
every macro pin and partition load with a diode within 60 um.

Results
-------

.. image:: havre_gbb_routed_r29.png
   :width: 420
   :alt: r29's sealed and filled die, drawn by flow/gds_picture.py from its final GDS

* corr-r29 ended ``SIGNOFF PASS gbb_corr: 28 passed; not applicable:
  frozen, macros, rebuilt, levels, faults, record``, with r26's figures
  (setup +0.21853 ns, hold +0.068712 ns, 11.885 mW).
* top-r29 ended ``SIGNOFF PASS havre_gbb: 30 passed; not applicable:
  frozen, rebuilt, faults, record``:

  ::

     setup/func/slow_1p08V_125C: 0.067693 ns (at least 0),
     u_core.sum0_rdata[25]_reg/Q to u_core.u_fit.load_max[11]_reg/D
     hold/func/fast_1p32V_m40C: 0.048485 ns (at least 0),
     u_core.sb5_wdata[1]_reg/Q to u_core.u_sb_l5.u_macro/A_DIN[1]
     setup/shift/slow_1p08V_125C: 0.44074 ns (at least 0),
     rst_n to u_core.smst_wdata[38]_reg/D
     hold/shift/fast_1p32V_m40C: 0.048496 ns (at least 0)

  IR 0.436% (VDD) and 0.379% (VSS), port skew 0.337 ns (``clk_scan``,
  shift slow), clock slew 115.3 ps at typical (0 of 6,863 pins over 150),
  71.70 mW, 71,295 cells placed, 3,909,349 um of wire. drc, LVS (28 of 28),
  antenna, electrical and gatesim pass. Mutants 28 of 30 (control 19 of
  20), coverage 99.3% and 98.9%.
* top-r29-extra, the kit's extra rules on the same GDS (``--only drc``),
  passed drc in 3,602 s: ``SIGNOFF PARTIAL havre_gbb_extra (not signed
  off): 1 passed``, the one check run.
* All twelve own scripts passed. ``make antenna-strict``: ``PASS, 31
  rules, 12 Ant.b markers up to 220 (worst 201.24 at (1145.485, 1843.840),
  cell havre_gbb)``, the same two points as r28. ``make drc-recommended``:
  ``PASS, 13 rules, no markers, TM2.bR run``. Flat timing: func +0.068 /
  +0.739 ns of setup and +0.147 / +0.048 ns of hold, shift +0.441 / +5.112
  ns and +0.094 / +0.048 ns (slow / fast). Electromigration 0.8335 of the
  limit on the die (VSS Via1, 0 of 805,233 segments over) and 0.573 in the
  partition. The hand-off check passed with 24 views.
* make/signoff.sh ended ``make signoff: gbb_corr PASS, havre_gbb PASS,
  extra rules PASS, own scripts 12 passed 0 failed, 4922 s``. The feed
  points did not change. runs/signoff.csv holds r29's ``--record``
  figures.

Not done
--------

* r29 reused stages of r28's folder up to eco2, so it is no release run,
  and no release was named. Release 1.2 stays the last release.
* Setup at func slow is +0.068 ns, under the ECO stages' margin of 0.1
  ns, and fast hold +0.048 ns, under their 0.08 ns, at the same SRAM
  input as in r28.
* The stage's estimate of a new net's load is a box and a mean capacitance
  per um. It read 0.042 ns more setup than the routed wires gave in skew4
  and r29.
