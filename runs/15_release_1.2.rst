Run 15: the release run of 1.2
==============================

The release commit 5896071 was cloned into an empty folder with an empty build folder (a link to an empty cache folder) and an empty HOME, and both grades were rebuilt side by side on eight threads each, sign-off one at a time:

::

    make signoff SIGNOFF_ARGS=--release              # 900 MHz, 68 minutes
    make signoff GRADE=1ghz SIGNOFF_ARGS=--release   # 1 GHz, waited for the first sign-off

Each ``make signoff`` rebuilt its grade from synthesis to GDS, the hand-off views, all ten own checks and ``signoff run --release`` (sign-off version 1.6d). Both ended in SIGNOFF PASS with release true and nothing open or not run. The 900 MHz final DEF is byte-equal to release 1.1's (sha256 ``270c94ce...``), and the 1 GHz final DEF to run 13's (sha256 ``3bffd9a3...``). Each record check found all 15 figures equal to ``runs/signoff.csv`` (900 MHz: run 10; 1 GHz: run 14), and each grade's committed views equal the ones rebuilt (rebuilt 7 of 7).

Sign-off's lock check is N/A in the clone, whose folder has no locked copy beside it, so 31 checks passed in each run against 32 in run 11. In the project's own checkout at the release commit, ``signoff lock`` passed (8 locked files, 0 missing or changed; 0 pending rows) and ``signoff run --only lock`` passed 3 of 3 for each configuration.

900 MHz grade
-------------

::

    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    PASS  rebuilt      7 of 7 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 110 s
    PASS  bench        15 of 15 items passed, 133 s
    PASS  design       14 of 14 items passed, 139 s
    PASS  placement    4 of 4 items passed, 152 s
    PASS  structure    6 of 6 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  macros       11 of 11 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 427 s
    PASS  crossings    2 of 2 items passed, 450 s
    PASS  frozen       3 of 3 items passed, 455 s
    PASS  mutants      2 of 2 items passed, 496 s
    PASS  electrical   13 of 13 items passed, 752 s
    PASS  parasitics   3 of 3 items passed, 757 s
    PASS  slack        36 of 36 items passed, 779 s
    PASS  corners      11 of 11 items passed, 784 s
    PASS  lvs          7 of 7 items passed, 788 s
    PASS  gatesim      24 of 24 items passed, 949 s
    PASS  power        3 of 3 items passed, 1224 s
    PASS  routing      6 of 6 items passed, 1264 s
    PASS  drc          3 of 3 items passed, 1274 s
    PASS  exceptions   3 of 3 items passed, 1372 s
    PASS  constrained  19 of 19 items passed, 1373 s
    PASS  clocks       10 of 10 items passed, 1373 s
    PASS  sdc          20 of 20 items passed, 1373 s
    PASS  ir           2 of 2 items passed, 1464 s
    PASS  rtl          7 of 7 items passed, 1524 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       19 of 19 items passed, 167 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_events_per_kcycle=1000 synth_cells=50588 die_area_um2=29872 core_area_um2=29868 cell_area_um2=9360 wire_length_um=4.6736e+05 power_mw=45.938 period_ns=1.111 setup_slack_ns=0.075691 hold_slack_ns=0.012744 timed_endpoints=47748 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mapper_slice: 31 passed; not applicable: lock, antenna, levels

1 GHz grade
-----------

::

    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    PASS  rebuilt      7 of 7 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 94 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  bench        15 of 15 items passed, 101 s
    PASS  structure    6 of 6 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  grid         7 of 7 items passed, 274 s
    PASS  placement    4 of 4 items passed, 294 s
    PASS  macros       11 of 11 items passed, 312 s
    PASS  frozen       3 of 3 items passed, 315 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 330 s
    PASS  crossings    2 of 2 items passed, 375 s
    PASS  electrical   13 of 13 items passed, 399 s
    PASS  parasitics   3 of 3 items passed, 400 s
    PASS  slack        36 of 36 items passed, 410 s
    PASS  corners      11 of 11 items passed, 417 s
    PASS  lvs          7 of 7 items passed, 618 s
    PASS  gatesim      24 of 24 items passed, 1217 s
    PASS  routing      6 of 6 items passed, 1253 s
    PASS  exceptions   3 of 3 items passed, 1353 s
    PASS  constrained  19 of 19 items passed, 1355 s
    PASS  clocks       10 of 10 items passed, 1356 s
    PASS  sdc          20 of 20 items passed, 1356 s
    PASS  power        3 of 3 items passed, 1432 s
    PASS  drc          3 of 3 items passed, 1469 s
    PASS  rtl          7 of 7 items passed, 1674 s
    PASS  ir           2 of 2 items passed, 1734 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 183 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_events_per_kcycle=1000 synth_cells=52915 die_area_um2=29872 core_area_um2=29868 cell_area_um2=9561.6 wire_length_um=4.6752e+05 power_mw=51.394 period_ns=1 setup_slack_ns=0.05961 hold_slack_ns=0.01265 timed_endpoints=47748 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mapper_slice_1ghz: 31 passed; not applicable: lock, antenna, levels

Own checks and SPEF check
-------------------------

All ten own checks passed on each grade's layout: floorplan, utilization, SLVT and scan targets; equivalence of the placed and of the final netlist; clock insertion, skew and port registers; area and spare reach; the models against flat timing at SS, TT and FF (worst arcs 4.8, 3.4 and 2.6 ps on both grades); GDS and abstract within the outline; the four-state X check of the RTL and the routed netlist; scan shift through every chain; and the hand-off netlist and SPEF timed flat against sign-off's slack (12 figures within 0.001 ps on each grade).

Figures
-------

=============================  =================  =================
Figure (sign-off)              900 MHz            1 GHz
=============================  =================  =================
Worst setup slack (SS)         +75.7 ps           +59.6 ps
Worst setup slack (TT, FF)     +163.3, +201.9     +139.0, +179.5
Worst hold slack (FF, SS)      +12.7, +29.6 ps    +12.7, +24.2 ps
Synthesized cells              50,588             52,915
Placed cells                   60,641             62,906
Standard-cell area             9,360.0 um2        9,561.6 um2
Utilization                    55.3%              56.0%
Die                            141.12 x 211.68    141.12 x 211.68
Clock insertion, mean (SS)     277.7 ps           283.8 ps
Clock insertion (TT, FF)       205.6, 164.6 ps    208.5, 165.6 ps
Clock skew (SS)                35.3 ps            26.7 ps
Port registers from the mean   18.5 ps            11.3 ps
Static IR drop                 0.62% (4.3 mV)     0.70% (4.9 mV)
Power on the workload (TT)     45.9 mW            51.4 mW
SRAMs' share of the power      36.4 mW            40.4 mW
Leakage                        1.10 mW (2.4%)     1.13 mW (2.2%)
Wire length                    467,361 um         467,519 um
=============================  =================  =================

Every figure equals the README's. Four more DRC draws of the 1 GHz layout (``signoff run signoff/mapper_slice_1ghz.toml --only drc --seed N``, seeds 2 to 5, in the project's checkout on the same layout) all passed (433 to 903 s each). CI (``.ci/run`` in a fresh clone of the release commit, empty HOME) passed 11 of 11 in 18.6 minutes while both release builds ran beside it, and in 14.9 minutes alone after them. The bounded check of the window reset groups took 276 s of that on four sby tasks at a time (about 110 s in the previous landing's CI); with ten at a time (a later commit, which changes no check) it took 128 s, and CI passed 11 of 11 in 13.0 minutes, the early sign-off (278 s) and sign-off's mutants (181 s) being the longest steps.
