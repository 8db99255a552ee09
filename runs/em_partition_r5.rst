Electromigration of the partition's supply nets, signoff run corr-r5
=====================================================================

The IR check of ``signoff`` solves each supply net as a resistor network
and leaves the current of every resistor in ``ir/NET.current.csv`` of its
run folder, but it judges only the voltage drop. ``flow/em_check.py``
holds those currents against the technology LEF's ``DCCURRENTDENSITY
AVERAGE`` limits, which it reads from the LEF on every run: mA per um of
width on routing layers and, as the LEF/DEF Language Reference defines it,
mA per square um of cut on cut layers. ``make em-corr`` and
``make em-top`` run it on a level's routed DEF and a signoff run folder
(``EM_CORR_RUN``, default ``build/signoff/corr-r5``, and ``EM_TOP_RUN``,
which has no default yet). The DEF must be the one that the run read.

How a segment is judged
-----------------------

A segment on one routing layer must be covered, end to end, by supply
shapes of its net on that layer: special-net wires and followpins, the
net's I/O pin shapes, the metal of its vias, and the supply pin shapes of
every standard cell and macro that the net connects. The solver meshes
these shapes together, so many of its segments are short diagonal links
from a rail into a cell's pin finger. We take the narrowest of the shapes
along the segment, measured across the segment's main direction, as its
width. Across a rail this is the finger (0.26 um), along it the rail
(0.44 um).

A segment between two layers must have a via array of the cut layer
between them at one of its ends. Its current is shared evenly over the
array's cuts, so the density is the current over the array's cut area. The solver sometimes joins a via to a node beside it on one
layer (up to 2.1 um on Metal1 and 2.4 um on TopMetal1 in this run), so that
leg is checked as a wire on its layer as well. Any segment with no shape
or via, any line of the file that does not read, and any layer without a
limit fails the check.

Run
---

We ran the check on copies of ``build/gbb_corr/final.def`` (md5
0516e91e..., the layout of signoff run corr-r5, flow commit a227109) and
the run's ``VDD.current.csv`` and ``VSS.current.csv``:

.. code-block:: text

   make em-corr EM_CORR_DEF=<copy>/final.def EM_CORR_RUN=<copy of build/signoff/corr-r5>

It took 30 s on one thread and ended with:

.. code-block:: text

   em_check: PASS, worst ratio 0.5426 (VDD Via1), 0 of 264904 segments over the limit, 0 not resolved

===== ========== ======== ===== ================ ====== ================================ ==========================
Net   Layer      Segments Legs  Worst            Ratio  Location (um)                    Shape
===== ========== ======== ===== ================ ====== ================================ ==========================
VDD   Metal1     127,087  104   0.163 mA/um      0.163  (540.015, 396.900) to            ``sg13g2_sdfrbpq_1`` VDD
                                                        (540.135, 397.290)               finger, 0.26 um
VDD   Via1-Via4  1,053    0     0.217 mA/um2     0.543  (688.080, 396.900)               1 x 8 array
VDD   TopVia1    1,053    0     0.118 mA/um2     0.085  (688.080, 396.900)               1 x 3 array
VDD   TopMetal1  1,062    234   0.0196 mA/um     0.001  (688.080, 395.000) to            leg on the pin, 3.20 um
                                                        (688.080, 396.900)
VSS   Metal1     124,400  105   0.205 mA/um      0.205  (592.980, 574.560) to            ``sg13g2_o21ai_1`` VSS
                                                        (593.060, 574.870)               finger, 0.26 um
VSS   Via1-Via4  1,180    0     0.157 mA/um2     0.391  (725.880, 393.120)               1 x 8 array
VSS   TopVia1    1,180    0     0.085 mA/um2     0.061  (725.880, 393.120)               1 x 3 array
VSS   TopMetal1  1,190    280   0.0122 mA/um     0.001  (650.280, 165.000) to            leg on the pin, 3.20 um
                                                        (650.280, 166.320)
===== ========== ======== ===== ================ ====== ================================ ==========================

Via1 to Via4 give the same figures because the partition's grid is Metal1
followpins under TopMetal1 stripes, joined by full via stacks, so every cut
layer of a stack carries the same current. Metal2 to Metal5 hold only the
stacks' landing pads and carry no segment of their own. The worst Metal1
segments are links from a rail into a cell's pin finger, which carry 42 uA
(VDD) and 53 uA (VSS) in the solver's network.

A 0.19 um cut is therefore allowed 0.0144 mA and a 0.42 um TopVia1 cut
0.247 mA. The first form of the script took the cut-layer value per cut,
which is 25 times looser on Via1 to Via4. Its figures for the same run
(worst ratio 0.2053, VSS Metal1) are superseded by the table above.

Seen to fail
------------

Every bad input below is a copy of the run's files with one line changed,
and each gave exit status 1:

============================================== =================================================================
Input                                          Verdict
============================================== =================================================================
VDD line 91923 current times 10 (0.423 mA)     ``FAIL, worst ratio 1.6258 (VDD Metal1), 1 of 264904 segments
                                               over the limit``
VDD line 2 moved to y = 3.0 um, off every      ``no Metal1 shape of VDD holds (7.810, 3.000) to (8.070, 3.000)``
shape                                          and ``FAIL, ... 1 not resolved``
VDD line 2 with a Y of ``495.18x``             ``VDD.current.csv line 2 not read``, ``FAIL``
Via1 segment added at (100, 100), where VDD    ``no Via1 via of VDD at (100.000, 100.000)``, ``FAIL``
has no via
============================================== =================================================================

A run folder without current files, a missing DEF and a LEF list without
the cell LEF also end in ``em_check: FAIL`` with exit status 1.

Not checked
-----------

- The TopMetal1 figures mean little here. The IR check feeds the partition
  through the whole of its TopMetal1 pins, so the stripes carry almost no
  current. Their real load depends on where the die's TopVia2 arrays land,
  and only a run of ``make em-top`` on a routed die can show it. The die
  has no routed database and no signoff run yet, so ``em-top`` was not run.
- Where the solver puts parallel links over the same metal (a rail segment
  beside a diagonal link through a finger, or a via leg beside a rail
  segment), each link is checked with its own current, and the currents
  are not added.
- The currents are the IR check's averages from its workload power. Peak
  and RMS limits, temperature derating and signal nets are not checked.
- A table form of ``DCCURRENTDENSITY``, via cut patterns and wire styles
  are not read. They stop the check if they appear, and none does in this
  kit or design.
