Run 13: the 1 GHz grade, first attempt
======================================

The first attempt of the plan's order for the grade (Mapper slice design plan, Speed grade at 1 GHz): synthesis at 1.000 ns, with the flow otherwise as released in 1.1 (SLVT priced at 4% of its area in synthesis, setup repaired to a 45 ps margin after the tree and at global route, hold to 10 ps at global route and 12 ps by the routed ECO stage). The RTL is release 1.1's. All runs on eight threads, ``make GRADE=1ghz``, on the files of commit 249b048.

Trial A: outline from the utilization
-------------------------------------

The floorplan sizes the die from the synthesized area at 54%. Synthesis at 1.000 ns gave 52,915 cells against 50,588 at 900 MHz, so the die came out 142.56 x 213.84 um, one 2.16 um step larger each way. Placement met 1.000 ns on estimates (+26.3 ps, ideal clock, 10.5% SLVT) and the tree +36.8 ps, but global route left one gcell edge over capacity beside the north-west bucket RAM, and the run stopped there. That outline breaks the grade's die area goal anyway, so the grade keeps the 900 MHz outline by a setting of its own (``die_size`` in ``flow/settings_1ghz.tcl``) rather than by a change to the shared floorplan script.

Trial B: the 900 MHz outline
----------------------------

With the die held at 141.12 x 211.68 um the placement starts at 53.4% and ends at 56.0%. Synthesis to the final database took 2 min 14 s. The flow's own figures at each stage (SS, router's extraction after routing):

==================  ============  ============  ==============
Stage               Setup (ps)    Hold (ps)     SLVT
==================  ============  ============  ==============
placement (ideal)   +21.0         +26.0 (SS)    7.5%
clock tree          +39.4         +9.8 (FF)
global route        +55.7         +10.2 (FF)
final               +60.5         +13.1 (FF)    10.4%
==================  ============  ============  ==============

``scripts/timing_paths.tcl`` on the final layout, extracted as sign-off extracts it: no failing endpoint, worst +59.4 ps (``mg_out_credit`` to the east credit counter), then the event and merge inputs (+69 to +74 ps, six RVT cells each) and the chainer's window products and pair evaluators (+72.5 to +74.3 ps, 26 and 27 cells, mostly SLVT). The chainer's paths that failed by up to 33 ps on release 1.1's layout now carry 18 to 20 SLVT cells each, which synthesis at 1.000 ns chose. The hasher's carry chain left the ten worst paths.

Sign-off
--------

``make signoff GRADE=1ghz`` on the same build: all nine own checks passed, and sign-off passed 30 checks and failed two::

    PASS  frozen       3 of 3 items passed, 314 s
    PASS  slack        36 of 36 items passed, 422 s
    PASS  drc          3 of 3 items passed, 1089 s
    PASS  ir           2 of 2 items passed, 1278 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  faults       11 of 13 items passed, 1739 s
            fail utilization_under_target: the command exited with 2 and did not print 'utilization  FAIL  53.66% of the core (final layout'
            error inverter_to_buffer: the command fails without the fault: ...
            note: the project is over 3 GB, so its copies lack 114 built files of over 1 MB; a fault's needs = [paths] adds some
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mapper_slice_1ghz: run once with --record, and commit it
    SIGNOFF FAIL mapper_slice_1ghz (not signed off): 30 passed; failed: faults, record; not applicable: antenna, levels

The die grown by three steps still keeps 54.32% on the grade, which has 200 um2 more cells, so the grade's fault grows it by four (53.78%). With both grades built the project passes 3 GB, and sign-off's copy lacked the synthesis stages that the equivalence check reads, so its clean run ended inconclusive after 30 minutes; commit 64a553a names each stage file under the fault's needs, and the planted inverter was then found unequal in 1 min 50 s by hand. The record needs a run with ``--record`` (run 14).

=============================  =================  =================
Figure (sign-off)              900 MHz (run 11)   1 GHz (run 13)
=============================  =================  =================
Worst setup slack (SS)         +75.7 ps           +59.6 ps
Worst setup slack (TT, FF)     +163.3, +201.9     +139.0, +179.5
Worst hold slack (FF)          +12.7 ps           +12.7 ps
Synthesized cells              50,588             52,915
Placed cells                   60,641             62,906
Standard-cell area             9,360.0 um2        9,561.6 um2
Utilization                    55.3%              56.0%
SLVT share                     6.7%               10.4%
Clock insertion, mean (SS)     277.7 ps           283.8 ps
Clock skew (SS)                35.3 ps            26.7 ps
Port registers from the mean   18.5 ps            11.3 ps
Static IR drop                 0.62%              0.70% (4.9 mV)
Power on the workload (TT)     45.9 mW            51.4 mW
Wire length                    467,361 um         467,519 um
=============================  =================  =================

The grade met every target in its first attempt, so SLVT stayed at 10.4% (the plan's share: at most 15%), no useful skew was used, and the routed ECO stage only repaired hold. The worst setup path is the credit counter's input from ``mg_out_credit`` (three full adders behind the port), 59.6 ps inside its 320 ps budget; the link ports take at most 202.3 ps inside (``ev_in_tag[0]``, ``mg_out_credit``), by the clock report. The worst hold path is a scan connection between two of the chainer's window product registers.
