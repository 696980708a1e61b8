Run 21: both grades signed off with the chain run's equal-position read
=======================================================================

Commit e5254b7 adds a read to the chain case (two anchors at one reference position, dy = 0) and the fault ``reference_level_pair``, which plants a pair evaluator that counts such a pair. The RTL, flow, constraints and settings are those of release 1.4 (commit 79ab1a3). The commit was cloned into an empty folder with an empty build folder and an empty HOME, and both grades were rebuilt side by side on eight threads each, sign-off one at a time:

::

    make signoff              # 900 MHz, 32 minutes
    make signoff GRADE=1ghz   # 1 GHz, 43 minutes, started a minute later, waited for the first sign-off

Each ``make signoff`` rebuilt its grade from synthesis to GDS, the hand-off views, all ten own checks and ``signoff run`` (sign-off version 1.6d). Both ended in SIGNOFF PASS. Both final DEFs are byte-equal to runs 19 and 20 (sha256 ``9679d44d...`` at 900 MHz and ``7357ae04...`` at 1 GHz), each record check found all 15 figures equal to ``runs/signoff.csv`` (run 19), and each grade's committed views equal the ones rebuilt (rebuilt 7 of 7). The hand-off SPEF agreed with sign-off's slack within 1 ps on all twelve figures of each grade. The 900 MHz faults check caught 21 of 21 planted faults, among them ``reference_level_pair``: the chain run failed on it with "record 696 of segment 0: expected tag 132b8 score 00ec strand 0 pos 00d002d, seen tag 132b8 score 0114" (236 at the fourth anchor's position for the weight, 276 at the sixth's).

Sign-off's lock check is N/A in the clone, which has no locked copy beside it, so 31 checks passed in each run. In the project's own checkout at commit e5254b7, ``signoff lock`` passed and ``signoff run --only lock`` passed 3 of 3 for each configuration.

900 MHz grade
-------------

::

    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  size         2 of 2 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 54 s
    PASS  bench        15 of 15 items passed, 77 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  placement    4 of 4 items passed, 101 s
    PASS  crossings    2 of 2 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  grid         7 of 7 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  frozen       3 of 3 items passed, 186 s
    PASS  macros       11 of 11 items passed, 189 s
    PASS  mutants      2 of 2 items passed, 244 s
    PASS  parasitics   3 of 3 items passed, 260 s
    PASS  electrical   13 of 13 items passed, 261 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  corners      11 of 11 items passed, 269 s
    PASS  lvs          7 of 7 items passed, 338 s
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  routing      6 of 6 items passed, 574 s
    PASS  power        3 of 3 items passed, 582 s
    PASS  exceptions   3 of 3 items passed, 583 s
    PASS  constrained  19 of 19 items passed, 584 s
    PASS  clocks       10 of 10 items passed, 584 s
    PASS  sdc          20 of 20 items passed, 584 s
    PASS  drc          3 of 3 items passed, 607 s
    PASS  rtl          7 of 7 items passed, 622 s
    PASS  ir           2 of 2 items passed, 695 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       21 of 21 items passed, 104 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_events_per_kcycle=1000 synth_cells=50944 die_area_um2=29872 core_area_um2=29868 cell_area_um2=9328.9 wire_length_um=4.53e+05 power_mw=46.301 period_ns=1.111 setup_slack_ns=0.061943 hold_slack_ns=0.012387 timed_endpoints=47748 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mapper_slice: 31 passed; not applicable: lock, antenna, levels

1 GHz grade
-----------

::

    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    PASS  rebuilt      7 of 7 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  bench        15 of 15 items passed, 67 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  placement    4 of 4 items passed, 182 s
    PASS  macros       11 of 11 items passed, 188 s
    PASS  frozen       3 of 3 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  crossings    2 of 2 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 235 s
    PASS  parasitics   3 of 3 items passed, 250 s
    PASS  electrical   13 of 13 items passed, 250 s
    PASS  slack        36 of 36 items passed, 255 s
    PASS  corners      11 of 11 items passed, 261 s
    PASS  lvs          7 of 7 items passed, 367 s
    PASS  gatesim      24 of 24 items passed, 477 s
    PASS  power        3 of 3 items passed, 569 s
    PASS  routing      6 of 6 items passed, 612 s
    PASS  drc          3 of 3 items passed, 640 s
    PASS  exceptions   3 of 3 items passed, 676 s
    PASS  constrained  19 of 19 items passed, 677 s
    PASS  clocks       10 of 10 items passed, 677 s
    PASS  sdc          20 of 20 items passed, 677 s
    PASS  rtl          7 of 7 items passed, 692 s
    PASS  ir           2 of 2 items passed, 724 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 96 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_events_per_kcycle=1000 synth_cells=51944 die_area_um2=29872 core_area_um2=29868 cell_area_um2=9567.1 wire_length_um=4.7231e+05 power_mw=51.56 period_ns=1 setup_slack_ns=0.054335 hold_slack_ns=0.012806 timed_endpoints=47748 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mapper_slice_1ghz: 31 passed; not applicable: lock, antenna, levels
