Run 14: the 1 GHz grade's record
================================

``signoff run signoff/mapper_slice_1ghz.toml --record`` on the layout of run 13, after commit 64a553a had named the synthesis stages under the equivalence fault's needs and set the grade's utilization fault to four steps. Nothing that builds the grade's layout changed between the runs. It took 25 minutes and wrote the grade's thirteen figures to ``runs/signoff.csv`` (rows ``mapper_slice_1ghz``); the 900 MHz rows are unchanged.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 114 s
    PASS  size         2 of 2 items passed, 114 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  placement    4 of 4 items passed, 118 s
    PASS  structure    6 of 6 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  grid         7 of 7 items passed, 247 s
    PASS  macros       11 of 11 items passed, 368 s
    PASS  mutants      2 of 2 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 383 s
    PASS  frozen       3 of 3 items passed, 394 s
    PASS  crossings    2 of 2 items passed, 453 s
    PASS  parasitics   3 of 3 items passed, 500 s
    PASS  electrical   13 of 13 items passed, 500 s
    PASS  slack        36 of 36 items passed, 512 s
    PASS  corners      11 of 11 items passed, 520 s
    PASS  lvs          7 of 7 items passed, 673 s
    PASS  routing      6 of 6 items passed, 975 s
    PASS  gatesim      24 of 24 items passed, 977 s
    PASS  exceptions   3 of 3 items passed, 1058 s
    PASS  clocks       10 of 10 items passed, 1059 s
    PASS  constrained  19 of 19 items passed, 1059 s
    PASS  sdc          20 of 20 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1104 s
    PASS  power        3 of 3 items passed, 1137 s
    PASS  rtl          7 of 7 items passed, 1236 s
    PASS  ir           2 of 2 items passed, 1362 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 140 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_events_per_kcycle=1000 synth_cells=52915 die_area_um2=29872 core_area_um2=29868 cell_area_um2=9561.6 wire_length_um=4.6752e+05 power_mw=51.394 period_ns=1 setup_slack_ns=0.05961 hold_slack_ns=0.01265 timed_endpoints=47748 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mapper_slice_1ghz: 31 passed; not applicable: antenna, levels, record

Both faults that run 13 could not judge now pass: the planted inverter on the grade's placed netlist is found unequal in the copy, and the die four steps taller fails the floorplan check at 53.78%. The figures equal run 13's in every digit that sign-off prints. The grade's worst paths, layout pictures (``doc/layout_1ghz.png``, ``doc/layout_routed_1ghz.png``) and GDS picture (``runs/13_gds_abstract_1ghz.png``) are in run record 13.
