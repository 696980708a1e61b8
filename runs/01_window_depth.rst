Window depth from the first synthesis
=====================================

The plan sets ``WINDOW_DEPTH`` from the first synthesis count, within 12 to 20, to bring the slice nearest 50,000 cells. We synthesized the whole slice with the project's synthesis script (``tools/synth.tcl``, slow corner, RVT, LVT and SLVT, registers kept) at three depths. Nothing else changed between the runs. The synthesis script was committed later and changed before it was, so these counts cannot be repeated from the repository: the committed script gives 50,596 cells at depth 18 on the frozen RTL (sign-off counts 50,588). Depths 17 and 19 were not synthesized again with the committed script, so the choice of 18 rests on the counts above.

============  ======  =========  ==========  ==================
Depth         Cells   Registers  Area (um2)  Distance to 50,000
============  ======  =========  ==========  ==================
16            46,995  11,092     14,096      -3,005
17            48,281  11,272     14,299      -1,719
18            51,528  11,452     14,641      +1,528
============  ======  =========  ==========  ==================

An evaluator costs about 1,600 cells (plus the growth of the pairwise comparators), so 18 comes nearest and is the depth of record. The counts per unit at depth 16, from each unit synthesized alone:

======================  ======  =====
Unit                    Cells   Flops
======================  ======  =====
event path                 321    120
configuration decoder    1,403    598
seed packer              1,964    507
hasher                     336     57
index bank (each)          202     15
anchor queue             5,214  2,195
diagonal sorter          6,803  1,546
merge unit               7,304  2,545
chainer (depth 16)      22,277  3,459
chainer (depth 20)      28,675  4,179
======================  ======  =====

The unit counts were taken with each unit alone, so they do not add up exactly to the slice's count. The queue, sorter and merge unit hold more flops than the plan estimated (66-bit queue items, the diagonal group stored in every sorter entry, and a merge table of 32 entries where the plan assumed 16). The chainer is smaller than the plan's 36,000 cells because each anchor carries one coefficient product, so no evaluator needs a multiplier.

The bench passes all ten runs at depth 18, with the cases regenerated for that depth (``python3 model/make_cases.py``).
