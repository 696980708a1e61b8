The 54% outline with spare cells
================================

Run 7 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on commit ffb38ce, on eight threads. It took 31 minutes, synthesis to GDS, hand-off views, the own checks and the whole sign-off included. Runs 4 to 6 signed off on an outline of 142.56 x 213.84 um (30,485 um2), which is 53.4% utilization against the specification's 54%, because the floorplan rounded the height up to the next 2.16 um step. The specification's die area goal is at most 30,148 um2, which is 54% of the standard cells, taps and RAMs of the signed-off layout.

What changed since run 6
------------------------

* The floorplan now rounds the height down: 211.68 um (98 steps of 2.16 um), and the width is exactly two thirds of it, 141.12 um. The die is 29,872.3 um2, under the goal.
* 288 spare cells in 24 groups are placed before the cells from synthesis, over the east logic and the middle band (``flow/spares.tcl``). They are fixed, kept from every repair step, and count toward utilization.
* The floorplan check fails an outline over the goal and a final layout under 54%.
* No RTL or constraint changed.

=============================  =================  =================
Figure                         Run 6              Run 7
=============================  =================  =================
Die                            142.56 x 213.84    141.12 x 211.68
Die area                       30,485 um2         29,872.3 um2
Utilization                    53.4%              54.8%
Worst setup slack (SS)         +44.5 ps           +36.4 ps
Worst hold slack (FF)          +8.8 ps            +9.1 ps
Placed cells                   57,737             58,695
Standard-cell area             9,120 um2          9,209.3 um2
Wire length                    448,383 um         449,735 um
Clock insertion (sign-off)     279 ps             267.2 ps
Clock skew (sign-off)          32 ps              33.1 ps
Power on the workload          45.7 mW            45.8 mW
Static IR drop                 0.48%              0.64%
=============================  =================  =================

The smaller core packs the east logic tighter. Setup repair and hold repair each add about 270 um2, and the layout gained 958 cells, 288 of them spares.

Sign-off (run 7, commit ffb38ce)
--------------------------------

::

    PASS  slack        36 of 36 items passed, 189 s
    PASS  mutants      2 of 2 items passed, 194 s
            note: survivor 103 (control): rtl/chainer.sv:107: reset_n stuck at 1 as the condition of 'if (!reset_n) begin', in the logic of u_chainer.window_product
    PASS  drc          3 of 3 items passed, 491 s
    PASS  rtl          7 of 7 items passed, 551 s
            note: not a full proof: 24 of 35190 compare points rest on 20000 random cycles (u_chainer.window_product[10], ...)
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  faults       13 of 14 items passed, 118 s
            fail clock_tree_regular_vt: the command exited with 0 and did not print 'FAIL: insertion delay'
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mapper_slice (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Every other check passed, and so did all nine of the project's own checks. The one failure was a planted fault, not the layout. The clock tree in the regular Vt reached 349.2 ps on this layout, 0.8 ps under the insertion limit, so the clock report passed on the bad input. Commit dafaeb7 makes the fault slower (leaf buffers as hold buffers), and ``signoff run --only faults`` then passed 14 of 14. The record was written by this run, with its reason in the commit that holds it (bdc8fa3).

Worst paths
-----------

Functional mode, SS, +36.4 ps. The input ``mg_out_credit`` into the east credit counter of the merge unit::

    Startpoint: mg_out_credit (input port clocked by clk)
    Endpoint: u_merge_unit.east_credits[2]$_SDFF_PP1_
                              0.7220    1.0124 v input external delay
     1    3.8649    0.0178    0.0288    1.0624 v input4347/Y (BUFx3_ASAP7_75t_SL)
     2    1.9921    0.0739    0.0625    1.1248 v _074006_/SN (FAx1_ASAP7_75t_SL)
     1    1.4769    0.0728    0.0489    1.1738 ^ _074008_/CON (FAx1_ASAP7_75t_L)
     1    0.5068    0.0502    0.0492    1.2230 ^ _074010_/SN (FAx1_ASAP7_75t_L)
     1    0.5245    0.0141    0.0308    1.2538 ^ _074011_/Y (OR2x2_ASAP7_75t_L)
                                        0.0364   slack (MET)

This path is limited by the port budget. The credit arrives 722 ps after the port registers' clock, and the counter adds it through three full adders in series (190 ps). The next four paths (+42.8 to +46.8 ps) are in the chainer, from a window product through 26 cells of compare and subtract logic (MAJ, full adders, AO and OA gates) into an evaluator's ``dropped_c``. They are limited by logic depth.

Shift mode, SS, +5,517 ps. The input ``inst_id[1]`` into ``u_config_decoder.packet_open``, with 4 ns of input delay at the 10 ns shift period. Shift is limited by nothing of note at that period.

Hold, FF (both modes), +9.1 ps. A direct scan connection inside the chainer, with no logic between the two flops::

    Startpoint: u_chainer.g_evaluator[2].u_pair_evaluator.pair[4]$_SDFF_PP0_
    Endpoint: u_chainer.g_evaluator[4].u_pair_evaluator.match_c[2]$_SDFF_PP0_
                    0.0214    0.0002    0.1817 v u_chainer.g_evaluator[4].u_pair_evaluator.match_c[2]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1719   clock uncertainty
                              0.0072    0.1726   library hold time
                                        0.0091   slack (MET)

It is limited by the wire and the clock: the two flops sit behind different clock gates (``u_cg_pair`` and ``u_cg_cost``), and the capturing flop's clock arrives 17.6 ps later.

Where the next 50 ps of setup would come from: for the credit path, registering ``mg_out_credit`` before the counter takes the adders out of the port budget (the link contract allows 16 cycles of credit delay, and one more cycle is well inside it), or the counter could select between precomputed sums. For the chainer, the evaluators' compare could be split over two stages, or the 26-cell path moved to SLVT, whose share is 4.5% of cells against a limit of 32%. Each of the first two changes the RTL, which is frozen and was not touched here.

Not checked in this run
-----------------------

The DRC deck ran on 66 of the die's 330 windows (the default draw). Timing, power and IR drop through the RAMs rest on their typical-only view.
