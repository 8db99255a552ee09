Run r6: the die with CTX at the north arm's top edge
====================================================

Run r6 placed ``havre_gbb`` again with the flow of commit 5b542b6 on 8
threads, against the partition's placed views of run r5. The only change
from r4 is the floorplan: CTX moved from under the notch line, where it
walled off the north arm in r4's global routing, to the top edge of the
north arm beside SB_L1, pins down. The die came out at 3,400 x 2,511 um,
since the partition's outline grew with its tie cells (r5).

============================ ============== ==============
Figure (slow corner)         r4             r6
============================ ============== ==============
Placed ``clk_core`` WNS      -0.08 ns       -0.15 ns
Clock tree ``clk_core`` WNS  -0.53 ns       -0.29 ns
Hold after the tree (fast)   +0.024 ns      +0.020 ns
Hold buffers                 3,740          3,156
============================ ============== ==============

Most hold buffers sit on scan shift paths, which the flow times at the
core period with ``scan_en`` free.

Global routing converged at once: 1 minute 46 seconds, against 65 minutes
without converging in r4, and no overflow on any layer.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          412202        140118           33.99%             0 /  0 /  0
   Metal3          720542        220513           30.60%             0 /  0 /  0
   Metal4         1004551        109446           10.90%             0 /  0 /  0
   Metal5         1391556         96286            6.92%             0 /  0 /  0
   Total          3528851        566363           16.05%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5542149 um
