Run 18: the release run of 1.3
==============================

The release commit bfd730c (tag ``v1.3``) was cloned into an empty folder with an empty build folder and an empty HOME, and both grades were rebuilt side by side on eight threads each, sign-off one at a time:

::

    make signoff SIGNOFF_ARGS=--release              # 900 MHz and both trial changes, 156 minutes
    make signoff GRADE=1ghz SIGNOFF_ARGS=--release   # 1 GHz, 118 minutes

Each ``make signoff`` rebuilt its grade from synthesis to GDS, the hand-off views, all ten own checks and ``signoff run --release`` (sign-off version 1.6d). The 900 MHz run then rebuilt both trial changes from ``eco/`` on its final layout (``make eco-metal``: the patched copy and its cases, synthesis, the change, routing, the comparison with the start, netlist, GDS, timing, equivalence, scan shift, abstract and picture) and signed each off with ``--release`` in its own folder. The 1 GHz grade has no change.

Both final DEFs are byte-equal to release 1.2's (sha256 ``270c94ce...`` and ``3bffd9a3...``), and each grade's committed views equal the rebuilt ones (rebuilt 7 of 7). Every figure of both grades equals run 15's, and each record check found all 15 figures equal to ``runs/signoff.csv``. The lock check is N/A in the clone, which has no locked copy beside it. In the project's checkout, ``signoff lock`` passed (8 locked files, 0 missing or changed, 0 pending rows) and ``--only lock`` passed 3 of 3 for each grade and 2 of 2 for a change's configuration.

=====================================  ===================================  ===================================
Sign-off                               900 MHz                              1 GHz
=====================================  ===================================  ===================================
Verdict                                SIGNOFF PASS, release, 31 passed     SIGNOFF PASS, release, 31 passed
Faults                                 21 of 21 (two of them new)           13 of 13
Setup at SS, TT, FF                    +75.7, +163.3, +201.9 ps             +59.6, +139.0, +179.5 ps
Hold at FF, SS                         +12.7, +29.6 ps                      +12.7, +24.2 ps
Insertion (mean, SS), skew, ports      277.7, 35.3, 18.5 ps                 283.8, 26.7, 11.3 ps
Cells, utilization                     60,641, 55.3%                        62,906, 56.0%
IR drop, power, leakage                0.62%, 45.9 mW, 1.10 mW              0.70%, 51.4 mW, 1.13 mW
Own checks                             10 of 10 pass                        10 of 10 pass
=====================================  ===================================  ===================================

Trial changes
-------------

Both rebuilt from the committed files, both with ``--release`` and the record compared:

=====================================  ===================================  ===================================
Check                                  strand_sense                         enable_stage
=====================================  ===================================  ===================================
Flow, equivalence, scan, timing        pass                                 pass
Sign-off                               SIGNOFF PASS, release, 30 passed                                 SIGNOFF PASS, release, 30 passed
Record                                 15 of 15 equal to run 16                              15 of 15 equal to run 17
Frozen                                 8 of 8 (M6, M7, V5, V6 kept)         4 of 4
=====================================  ===================================  ===================================

Both changed DEFs are byte-equal to those of runs 16 and 17, so the spares, changed nets, wiring and masks are as those records give them. The own-checks list of the 900 MHz run holds fourteen lines, all pass: the ten of the grade, and the flow and sign-off of each change.

::

    SIGNOFF PASS mapper_slice: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS mapper_slice_1ghz: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS mapper_slice-eco-enable_stage: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS mapper_slice-eco-strand_sense: 30 passed; not applicable: lock, antenna, levels, faults

The CPU was shared with six more DRC draws on each trial in the project's checkout (runs 16 and 17), so the run took longer than run 15's 68 minutes a grade.
