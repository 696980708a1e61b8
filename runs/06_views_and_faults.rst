Views committed, bad inputs planted, sign-off 1.6d
==================================================

Run 6 is ``make signoff`` on commit 2082e1b, the first whole run with sign-off version 1.6d. The same commit was first rebuilt in a fresh clone with an empty cache and an empty ``HOME`` (synthesis to GDS, hand-off views, own checks and sign-off in 18 minutes on eight threads): SIGNOFF PASS there too, with 30 checks passed and the lock not applicable, since that clone has no locked files beside it. The run of record below is the same commit in the project's own checkout, where the lock is compared. That checkout's layout had been rebuilt from an empty cache in the same session at commit 52051ba, whose design inputs are the same, and only the hand-off views were rebuilt since, for their new first line.

What changed since run 5
------------------------

* The hand-off views (abstract, SS, TT and FF models, both modes' SDC files, pin order) are committed in ``views/``, and sign-off's ``rebuilt`` check holds them equal to the views that the run builds: 7 of 7 equal.
* Eight bad inputs of the project's own checks are kept in ``tests/faults/`` and planted by sign-off's ``faults`` check on every whole run: 8 of 8 caught, each check passing on the clean copy.
* No RTL, constraint or layout setting changed, so the figures are run 4's: sign-off's record check found all 13 recorded figures within 2% (they are equal).

Sign-off (run 6, commit 2082e1b)
--------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 32 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  bench        13 of 13 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  crossings    2 of 2 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 175 s
    PASS  electrical   13 of 13 items passed, 176 s
    PASS  slack        36 of 36 items passed, 179 s
    PASS  corners      11 of 11 items passed, 180 s
    PASS  mutants      2 of 2 items passed, 191 s
    PASS  macros       11 of 11 items passed, 202 s
    PASS  lvs          7 of 7 items passed, 221 s
    PASS  gatesim      20 of 20 items passed, 293 s
    PASS  routing      6 of 6 items passed, 362 s
    PASS  exceptions   3 of 3 items passed, 407 s
    PASS  constrained  19 of 19 items passed, 408 s
    PASS  clocks       10 of 10 items passed, 408 s
    PASS  sdc          20 of 20 items passed, 408 s
    PASS  power        3 of 3 items passed, 436 s
    PASS  drc          3 of 3 items passed, 437 s
    PASS  rtl          7 of 7 items passed, 495 s
    PASS  ir           2 of 2 items passed, 541 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 76 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mapper_slice: 31 passed; not applicable: frozen, antenna, levels

Figures: setup +44.5 ps, hold +8.8 ps, insertion 279 ps, skew 32 ps, 53.4% utilization, 45.7 mW, IR drop 0.48%, 57,737 placed cells, 9,120 um2 of standard cells. The project's own checks all passed on the same layout. The whole run, own checks included, took 11 minutes on the already built layout.

Notes that sign-off printed and that stay true of this layout: the RTL against the final netlist is compared with ``scan_en`` at 0, and 26 of its 35,190 compare points (bits of the chainer's window products) rest on 20,000 random cycles rather than a proof; the DRC deck ran on 66 of the die's 330 windows; RAM paths, power and IR drop rest on the RAMs' typical-only view.

Later the same session
----------------------

Two more own checks were added (the final netlist's equivalence and the area report), and ``make signoff`` on commit e8f7b89 passed again on the same layout: SIGNOFF PASS, 31 checks passed, all eight own checks passed. The DRC deck was then run on four more draws of windows (``signoff run --only drc --seed 2`` to ``5``, each 66 of the 330 windows), and each passed::

    PASS  drc          3 of 3 items passed, 705 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others

How many distinct windows the five draws cover together was not counted.

Commit c6d079d then added the assertion that the merge table never fills, which the plan's verification asks of every bench run and which the bench did not have. Its synthesized netlist equals the previous one byte for byte, so every layout stage was kept. ``make signoff`` on c6d079d passed with nine planted faults::

    PASS  faults       9 of 9 items passed, 97 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mapper_slice: 31 passed; not applicable: frozen, antenna, levels
