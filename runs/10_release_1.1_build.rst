Run 10: the release 1.1 layout from an empty build
==================================================

Run 10 is ``make signoff`` with ``SIGNOFF_ARGS=--record`` from an empty build folder on commit c14849f, on eight threads. It took 33 minutes, synthesis to GDS, the routed ECO stage, hand-off views, the own checks, the whole sign-off and the SPEF check included. The flow is that of trial D of run 9: grid ends within the outline, empty edge rows, 36 spare groups, the link port registers fixed beside their pins, setup repaired to a 45 ps margin and the routed layout's last hold misses repaired by the ECO stage. The record was renewed because every timing and area figure moved with that flow.

Sign-off
--------

Sign-off passed 29 checks and failed two, both on inputs that the next commits fixed::

    FAIL  rebuilt      1 of 7 items passed, 0 s
            fail views/mapper_slice.lef: differs from build/mapper_slice/handoff/mapper_slice.lef
    PASS  frozen       3 of 3 items passed, 171 s
    PASS  slack        36 of 36 items passed, 244 s
    PASS  drc          3 of 3 items passed, 672 s
    PASS  ir           2 of 2 items passed, 779 s
    FAIL  faults       17 of 19 items passed, 156 s
            fail utilization_under_target: the command exited with 2 and did not print 'utilization  FAIL  53.70% of the core (final layout'
            fail port_register_far: the command exited with 2 and did not print 'from its pin ev_in_valid, over 10 um'
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mapper_slice (not signed off): 29 passed; failed: rebuilt, faults; not applicable: antenna, levels, record

The committed views were still those of release 1.0, and commit 2d232bf copies the new ones. The die two steps taller that the utilization fault builds now keeps 54.20%, because release 1.1 has 151 um2 more cells, so the fault grows it by three steps (53.66%). The clock report prints the distance limit as ``10.0 um``. With both fixed (commit a406ad8), ``signoff run --only rebuilt,faults`` passed 7 of 7 views and 19 of 19 faults on the same layout. All ten own checks passed, and the SPEF check agreed with sign-off within 0.001 ps in all twelve figures.

Worst paths
-----------

The worst setup path at SS (+75.7 ps) is now inside the front end, from the seed packer into the hasher through a carry chain of 32 cells (``u_seed_packer.seed[14]`` to ``u_hasher.partial_low[23]``). The chainer's evaluator paths follow at +77.7 ps. The credit counter path from ``mg_out_credit`` that limited release 1.0 is not among the worst paths any more. The worst hold path at FF (+12.7 ps, both modes) is a scan connection inside a chainer pair evaluator (``half_log_c[1]`` to ``match_c[7]``). Shift at SS keeps +5.57 ns.

=============================  =================  =================
Figure                         Run 8 (1.0)        Run 10
=============================  =================  =================
Worst setup slack (SS)         +36.4 ps           +75.7 ps
Worst hold slack (FF)          +9.1 ps            +12.7 ps
Placed cells                   58,695             60,641
Standard-cell area             9,209.3 um2        9,360.0 um2
Utilization                    54.8%              55.3%
Hold repair cells              3,387              4,942
Clock insertion (sign-off)     267.2 ps           277.7 ps
Clock skew (sign-off)          33.1 ps            35.3 ps
Port registers from the mean   17.5 ps            18.5 ps
Link registers from their pin  up to 142.4 um     up to 4.1 um
Spare groups                   24                 36
Wire length                    449,735 um         467,361 um
Power on the workload          45.8 mW            45.9 mW
Static IR drop                 0.64%              0.62%
Shapes beyond the outline      13,071             0
=============================  =================  =================

The hold repair grew by 1,555 cells, most of them on the link inputs, whose registers now sit at their pins with little wire in front of them. Four more DRC draws (``signoff run --only drc --seed N``, seeds 2 to 5, 487 to 510 s each) passed on the same layout, each on 66 of the 330 windows.
