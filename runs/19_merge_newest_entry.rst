Run 19: both grades laid out again with the mended tag search
==============================================================

The merge unit's tag search ORed the index, the result and the filled and filling bits of every table entry that held a west record's tag. Two entries hold one tag when a read's west record never came (the row's link contract was broken upstream) and its tag returns with a later read before a newer merge frees the stale entry. The record then left with the bitwise OR of both reads' results, skipped the wait for its own result when the stale entry was filled, or freed entries up to the ORed index and moved the oldest pointer past the entries of later reads, whose records then passed unchanged. The reference model took the oldest entry with the tag, which would have given the record the stale result.

The mend (commit 7585bed) keeps only the newest hit, counting from the oldest pointer, for the index, the result and both bits, so the freed span and the new oldest pointer follow the record's own entry and the stale one is freed with it. The model takes the newest entry too (commit 7e20dd1), and the merge case ends with five pairs of reads that share a tag (commit 595e08c). On the release 1.3 RTL the merge run fails on five records, one for each way the fault shows:

::

    ERROR cycle 3732: record 11 of segment 0: expected tag 1440b score 0080 strand 0 pos 045000d, seen tag 1440b score 00b0 strand 1 pos 167001f
    ERROR cycle 3864: record 12 of segment 0: expected tag 1440c score 00b0 strand 0 pos 4710013, seen tag 1440c score 0090 strand 0 pos 246000f
    ERROR cycle 4136: record 17 of segment 0: expected tag 14411 score 0070 strand 0 pos 503000b, seen tag 14411 score 0068 strand 1 pos 0002929
    ERROR cycle 4408: record 21 of segment 0: expected tag 14415 score 0070 strand 0 pos 604000b, seen tag 14415 score 0068 strand 1 pos 0002c2c
    ERROR cycle 4690: record 28 of segment 0: expected tag 1441c score 0080 strand 0 pos 084000d, seen tag 1441c score 00b0 strand 1 pos 796001f
    BENCH FAIL

Record 11 is the OR of two results, record 12 left without waiting for its own result, records 17 and 21 passed unchanged because a merge had freed their entries, and record 28 is the OR across the wrap of the ring. With the mend all twelve bench runs pass in the simulator and in four states, and sign-off plants the reversed mend as the fault ``merge_tag_search_or``.

The RTL change needs new layouts at both grades, since no spare cells can build a 32-entry priority select. Both grades were rebuilt from synthesis with the unchanged flow, constraints and settings on eight threads each, side by side, and signed off with ``--record`` (``make signoff SIGNOFF_ARGS=--record``, ``GRADE=1ghz`` for the second). Synthesis gave 50,944 cells at 900 MHz (50,588 before) and 51,944 at 1 GHz (52,915 before, whose synthesis met the tighter clock with fewer cells this time). The layout reached GDS in under three minutes for each grade, with no router violation left after detailed routing and an empty final DRC report.

Results
-------

==============================  ====================  ====================  ====================  ====================
Figure (sign-off)               900 MHz, release 1.3  900 MHz, run 19       1 GHz, release 1.3    1 GHz, run 19
==============================  ====================  ====================  ====================  ====================
Worst setup slack (SS)          +75.7 ps              +61.9 ps              +59.6 ps              +54.3 ps
Worst setup slack (TT, FF)      +163.3, +201.9        +151.4, +198.1        +139.0, +179.5        +132.0, +173.9
Worst hold slack (FF, SS)       +12.7, +29.6          +12.4, +31.1          +12.7, +24.2          +12.8, +30.9
Synthesized cells               50,588                50,944                52,915                51,944
Placed cells                    60,641                59,987                62,906                62,551
Standard-cell area              9,360.0 um2           9,328.9 um2           9,561.6 um2           9,567.1 um2
Utilization                     55.3%                 55.2%                 56.0%                 56.0%
SLVT share                      6.7%                  8.4%                  10.4%                 14.2%
Clock insertion, mean (SS)      277.7 ps              279.0 ps              283.8 ps              274.1 ps
Clock skew (SS)                 35.3 ps               24.4 ps               26.7 ps               26.0 ps
Port registers from the mean    18.5 ps               11.7 ps               11.3 ps               8.3 ps
Wire length                     467.4 mm              453.0 mm              467.5 mm              472.3 mm
Static IR drop                  0.62%                 0.63% (4.4 mV)        0.70%                 0.71% (4.9 mV)
Power on the workload (TT)      45.9 mW               46.3 mW               51.4 mW               51.6 mW
==============================  ====================  ====================  ====================  ====================

The worst setup path at SS is now an input path at both grades, from ``mg_out_credit`` through the credit counter's adder into ``u_merge_unit.east_credits[2]`` (``[1]`` at 1 GHz), the path that was worst in release 1.0 as well. It is timed against the link budget of the port (722 ps outside at 900 MHz and 650 ps at 1 GHz). At 900 MHz the next path is inside the chainer (``newest_payload[1]`` to ``window_product[27]``, +70.0 ps). The worst hold paths are scan connections between chainer registers, +12.4 ps and +12.8 ps at FF.

::

    Startpoint: mg_out_credit (input port clocked by clk)
    Endpoint: u_merge_unit.east_credits[2]$_SDFF_PP1_
                                            0.0619   slack (MET)

Both sign-offs failed the ``faults`` check on one fault, ``utilization_under_target``, whose expected line named the utilization of release 1.3's grown die (53.66% and 53.78%). The grown dice now give 53.56% and 53.80%, both under the 54% target, so the check still fails as it must. The expected lines were set to the new figures, and a separate ``--only faults`` run then passed on each grade (below). The 1 GHz sign-off also failed its lock check, because the testbench's README, a locked file, had gained the merge case's description. That text moved to the cases' README, and ``signoff lock`` passes. Every other check passed on both grades, and all ten own checks passed on each, the models within 4.7, 3.2 and 2.6 ps of flat timing at SS, TT and FF at 900 MHz and 5.1, 3.3 and 2.4 ps at 1 GHz, and the hand-off SPEF within 1 ps of sign-off on all twelve figures.

Sign-off's rtl check still rests 27 of its 35,190 compare points on random cycles, the same chainer window products as before. The layout pictures (``doc/layout.png``, ``doc/layout_routed.png`` and their 1 GHz pair) were drawn again from these layouts.
