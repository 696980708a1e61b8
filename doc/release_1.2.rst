Mapper slice release 1.2
========================

Release 1.2 adds a second speed grade of ``mapper_slice`` at 1 GHz, hardened from the same RTL as release 1.1 in the same outline, with the same pins, pin order, supply pins and spare groups. The 900 MHz grade is unchanged: no RTL changed, its final DEF is byte-equal to release 1.1's, and its views are release 1.1's. The release commit is 5896071, tagged ``v1.2``. Its release run (run 15) cloned it into an empty folder, rebuilt both grades with ``make signoff SIGNOFF_ARGS=--release`` and passed ``signoff run --release`` on each, with nothing open; every figure below equals run 15's. Figures below name the run that first measured them.

What was added
--------------

=========================================  ================================================================================
Addition                                   Effect
=========================================  ================================================================================
The 1 GHz grade                            ``make GRADE=1ghz`` builds it in ``build/mapper_slice_1ghz/`` with its own
                                           constraints (``constraints/1ghz/``), settings (``flow/settings_1ghz.tcl``),
                                           design file (``design_1ghz.json``) and sign-off configuration
                                           (``signoff/mapper_slice_1ghz.toml``, including the grade's locked limits).
                                           ``make signoff GRADE=1ghz`` takes it from the committed files to sign-off.
Grade's port budgets                       Event and merge ports 650 ps outside, in and out, leaving 320 ps inside at
                                           each end of both links and 330 ps for the channel; other pins 450 ps.
Outline held                               The grade keeps 141.12 x 211.68 um by its ``die_size`` setting; its limits
                                           hold the die area to 29,872 to 29,873 um2, and sign-off's frozen check holds
                                           its pins, pin order and outline to release 1.0's with 0 changes.
Insertion delay in the models              The grade's models name the clock insertion delay at their corner in their
                                           first line, since a chip balances its tree to the grade it uses.
Shared flow changes                        Inert for the 900 MHz grade: synthesis reads the grade's constraints, the
                                           floorplan takes a fixed outline, the floorplan check reads both bounds of the
                                           die area goal, the views' constraints can name another functional file,
                                           ``make signoff``, ``check-spef`` and ``doc-pictures`` take ``GRADE``.
                                           ``scripts/timing_paths.tcl`` reports failing endpoints by unit and the worst
                                           paths with their depth and threshold-voltage mix.
Sign-off's equivalence fault               Names each large synthesis stage, which sign-off's copies leave out once the
                                           project passes 3 GB, as it does with both grades built.
CI                                         Also runs the grade's lock, design and bench checks.
=========================================  ================================================================================

New views
---------

All in ``views/1ghz/``, each naming the grade in its first line: the abstract (``mapper_slice.lef``), Liberty at SS, TT and FF (``mapper_slice_ss.lib``, ``_tt``, ``_ff``, each with its corner's insertion delay in the first line), the SDC of both modes (``mapper_slice_func.sdc`` at 1.000 ns, ``mapper_slice_shift.sdc``) and the pin order. The abstract and the pin order equal the 900 MHz ones but for that line. The grade's routed netlist, SPEF and GDS are rebuilt by ``make gds handoff GRADE=1ghz`` and not committed, as for the 900 MHz grade. The macro keeps the name ``mapper_slice``: a chip uses one grade in all its sites and changes grade by its view set (Mapper slice integration notes, Speed grade at 1 GHz).

For the 900 MHz grade the chip updates nothing: its views, insertion delay and pins are release 1.1's.

Targets and results of the 1 GHz grade
--------------------------------------

=====================================  ====================  ================================================
Target                                 Specification         Run 14 (sign-off with ``--record``)
=====================================  ====================  ================================================
Clock, setup at SS with 5% OCV         1 GHz (1000 ps)       +59.6 ps worst slack; +139.0 TT, +179.5 FF
Hold at SS and FF                      met                   +12.7 ps worst (FF), +24.2 ps at SS
Event port delay in and out            650 ps                met (sign-off's port budgets)
Merge port delay in and out            650 ps                met
Event latency west to east             3 cycles              3 cycles, asserted on every event by the bench
Throughput                             1000 events/kcycle    1000 (bench workload run)
Clock insertion delay                  at most 350 ps        283.8 ps mean at SS (sign-off)
Clock skew                             at most 80 ps         26.7 ps; port registers 11.3 ps from the mean
Die area                               29,872 to 29,873 um2  29,872.3 um2 (141.12 x 211.68 um)
Utilization                            54%                   56.0%
SLVT share                             at most 32%           10.4% of 62,906 cells
Static IR drop                         3% per rail           0.70% (4.9 mV), 2.22 mW counted per SRAM
Liberty models at SS, TT, FF           within 10 ps or 3%    worst arcs 4.8, 3.4 and 2.6 ps
=====================================  ====================  ================================================

Power on the workload at TT is 51.4 mW for the grade (40.4 mW of it in the SRAMs' view, 1.13 mW leakage, 2.2%), against 45.9 mW for the 900 MHz grade (36.4 mW in the SRAMs, 1.10 mW leakage, 2.4%; sign-off's power check alone on the 900 MHz layout, this checkout). Of the leakage, 1.03 mW is the SRAMs' view in both grades; the cells' own leakage rises from 0.07 to 0.10 mW with the SLVT share. The grade's GDS drawn with its abstract (``runs/13_gds_abstract_1ghz.png``) has nothing beyond the outline and nothing on M8 or M9.

How it closed
-------------

Release 1.1's layout timed at 1.000 ns failed 63 endpoints by up to 35.3 ps (run 12): the chainer's pair evaluators and the hasher behind the seed packer's carry chain. The first attempt of the plan's order, synthesis at 1.000 ns with the release 1.1 flow and the 900 MHz outline, met every target (run 13). SLVT stayed at 10.4%, within the plan's 15%; no useful skew, RTL change or extra ECO was needed. The worst setup path is now the credit counter's input from ``mg_out_credit``, 59.6 ps inside its budget.

Estimates
---------

As for 1.1, the SRAMs have a typical view only. Their delays take a 10% derate each way, and their setup and hold checks are timed at the typical view's values without one. Their power is what the view states, and the IR drop counts 2.22 mW each at 1 GHz. The DRC deck runs on 66 of the die's 330 windows in each draw. Power comes from the workload run without cell delays.

Open items and known weaknesses
-------------------------------

No item is open in sign-off for either grade: ``signoff/pending`` does not exist. The README lists each known weakness; those of the grade are that its insertion figures in the models' first lines are the project's own (from the ``clk`` pin, every clock pin, without the port's driving cell), and so differ from sign-off's mean arrival by a few ps, and that the check of the hand-off SPEF compares the grade's shift constraints by the file that sign-off names (``constraints/1ghz/shift.sdc``), which sources the 900 MHz one.
