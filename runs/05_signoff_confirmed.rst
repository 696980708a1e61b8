Sign-off confirmed with the record compared
===========================================

Run 5 is ``make signoff`` without ``--record`` on commit f48053c, which changed only documents since run 4, so every layout stage was taken from run 4's build unchanged (the stages rerun only when their inputs' content changes). The project's own checks all passed again, and sign-off compared its figures with ``runs/signoff.csv``::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mapper_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 4's: setup +44.5 ps, hold +8.8 ps, 53.4% utilization, 45.7 mW. The whole run, own checks included, took 17.5 minutes.
