Run 20: the release run of 1.4
==============================

The release commit 79ab1a3 was cloned into an empty folder with an empty build folder (a link to an empty cache folder) and an empty HOME, and both grades were rebuilt side by side on eight threads each, sign-off one at a time:

::

    make signoff SIGNOFF_ARGS=--release              # 900 MHz, 37 minutes
    make signoff GRADE=1ghz SIGNOFF_ARGS=--release   # 1 GHz, waited for the first sign-off

Each ``make signoff`` rebuilt its grade from synthesis to GDS, the hand-off views, all ten own checks and ``signoff run --release`` (sign-off version 1.6d). Both ended in SIGNOFF PASS with release true and nothing open or not run. Both final DEFs are byte-equal to run 19's (sha256 ``9679d44d...`` at 900 MHz and ``7357ae04...`` at 1 GHz), each record check found all 15 figures equal to ``runs/signoff.csv`` (run 19), and each grade's committed views equal the ones rebuilt (rebuilt 7 of 7). The hand-off SPEF agreed with sign-off's slack within 1 ps on all twelve figures of each grade.

Sign-off's lock check is N/A in the clone, which has no locked copy beside it, so 31 checks passed in each run. In the project's own checkout at the release commit, ``signoff lock`` passed and ``signoff run --only lock`` passed 3 of 3 for each configuration. CI (``.ci/run``) passed 11 of 11 steps in a fresh clone of the same commit with an empty HOME, in 10.9 minutes beside the two sign-offs.

900 MHz grade
-------------

::

    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  size         2 of 2 items passed, 34 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 40 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  bench        15 of 15 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  placement    4 of 4 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  frozen       3 of 3 items passed, 167 s
    PASS  crossings    2 of 2 items passed, 176 s
    PASS  grid         7 of 7 items passed, 179 s
    PASS  macros       11 of 11 items passed, 195 s
    PASS  mutants      2 of 2 items passed, 220 s
    PASS  parasitics   3 of 3 items passed, 229 s
    PASS  electrical   13 of 13 items passed, 229 s
    PASS  slack        36 of 36 items passed, 232 s
    PASS  corners      11 of 11 items passed, 233 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  gatesim      24 of 24 items passed, 425 s
    PASS  routing      6 of 6 items passed, 528 s
    PASS  exceptions   3 of 3 items passed, 556 s
    PASS  clocks       10 of 10 items passed, 556 s
    PASS  constrained  19 of 19 items passed, 556 s
    PASS  sdc          20 of 20 items passed, 557 s
    PASS  power        3 of 3 items passed, 586 s
    PASS  drc          3 of 3 items passed, 588 s
    PASS  rtl          7 of 7 items passed, 647 s
    PASS  ir           2 of 2 items passed, 700 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       20 of 20 items passed, 99 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_events_per_kcycle=1000 synth_cells=50944 die_area_um2=29872 core_area_um2=29868 cell_area_um2=9328.9 wire_length_um=4.53e+05 power_mw=46.301 period_ns=1.111 setup_slack_ns=0.061943 hold_slack_ns=0.012387 timed_endpoints=47748 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mapper_slice: 31 passed; not applicable: lock, antenna, levels

1 GHz grade
-----------

::

    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    PASS  rebuilt      7 of 7 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    6 of 6 items passed, 75 s
    PASS  bench        15 of 15 items passed, 79 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  macros       11 of 11 items passed, 180 s
    PASS  frozen       3 of 3 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  crossings    2 of 2 items passed, 222 s
    PASS  mutants      2 of 2 items passed, 242 s
    PASS  parasitics   3 of 3 items passed, 248 s
    PASS  electrical   13 of 13 items passed, 248 s
    PASS  slack        36 of 36 items passed, 253 s
    PASS  corners      11 of 11 items passed, 253 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  power        3 of 3 items passed, 564 s
    PASS  gatesim      24 of 24 items passed, 573 s
    PASS  routing      6 of 6 items passed, 605 s
    PASS  drc          3 of 3 items passed, 632 s
    PASS  exceptions   3 of 3 items passed, 654 s
    PASS  constrained  19 of 19 items passed, 655 s
    PASS  clocks       10 of 10 items passed, 655 s
    PASS  sdc          20 of 20 items passed, 655 s
    PASS  rtl          7 of 7 items passed, 683 s
    PASS  ir           2 of 2 items passed, 721 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 106 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_events_per_kcycle=1000 synth_cells=51944 die_area_um2=29872 core_area_um2=29868 cell_area_um2=9567.1 wire_length_um=4.7231e+05 power_mw=51.56 period_ns=1 setup_slack_ns=0.054335 hold_slack_ns=0.012806 timed_endpoints=47748 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mapper_slice_1ghz: 31 passed; not applicable: lock, antenna, levels

Extra DRC draws
---------------

Sign-off's DRC deck runs on 66 of the die's 330 windows. Beside its own draw, seeds 2 and 3 (``signoff run --only drc --seed N``) passed on each grade's run 19 layout, which run 20 rebuilt byte-equal, in 469 to 499 s each. The metal-only change flow was not run: it starts from release 1.2's layouts and runs at commit bfd730c.
