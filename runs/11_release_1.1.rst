Run 11: release 1.1
===================

Run 11 is the release run of 1.1. Commit a367565 was cloned into an empty folder beside the locked limits, with an empty build folder and an empty home folder, and ``make signoff`` rebuilt it on eight threads: synthesis to GDS, the routed ECO stage, the hand-off views, the ten own checks, the whole sign-off with the record compared, and the SPEF check. ``signoff run signoff/mapper_slice.toml --release`` then ran on that layout. CI (``.ci/run`` on a fresh clone with an empty home folder) passed its ten steps on the same commit in 7.8 minutes.

Result
------

::

    make signoff, 23:00 to 23:32 (32 minutes, with CI running beside it)
    PASS  frozen       3 of 3 items passed, 179 s
    PASS  slack        36 of 36 items passed, 247 s
    PASS  faults       19 of 19 items passed, 162 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mapper_slice: 32 passed; not applicable: antenna, levels
    own checks: 10 of 10 pass; CHECK SPEF PASS: 12 figures within 1.0 ps

::

    signoff run signoff/mapper_slice.toml --release --out build/signoff_release, 23:32 to 23:47
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  drc          3 of 3 items passed, 583 s
    SIGNOFF PASS mapper_slice: 32 passed; not applicable: antenna, levels
    report.json: verdict PASS, release true, not_run []

The final DEF is byte-equal to run 10's, and every figure equals run 10's and the README's: setup +75.7 ps at SS, hold +12.7 ps at FF, 277.7 ps mean insertion, 35.3 ps skew, 55.3%, 60,641 cells, 9,360.0 um2, 0.62% IR drop, 45.9 mW. The committed views equal the rebuilt ones, the three models match flat timing within 4.8, 3.4 and 2.6 ps, and the GDS picture found no shape beyond the outline.

A rehearsal on commit 870e490, which lacked only the bounded check of the window reset groups and its documents, gave the same layout (DEF byte-equal) and SIGNOFF PASS with 32 checks in 34 minutes.
