Release 1.0
===========

Run 8 is the release run of commit 168da60 (tag ``v1.0``). The commit was cloned into an empty folder beside the project's locked limits, with an empty build folder and an empty ``HOME``, and ``make signoff`` rebuilt it there from synthesis to GDS, the hand-off views, the own checks and the whole sign-off in 27 minutes on eight threads (16:29 to 16:56 UTC). ``signoff run signoff/mapper_slice.toml --release --out build/signoff_release`` then ran on that layout in 11 minutes. Sign-off was version 1.6d.

What changed since run 7
------------------------

Nothing that reaches the layout. The planted clock tree fault was made stronger (commit dafaeb7), the hand-off SPEF check reads the hand-off folder it is given, the area report counts spare cells apart, and the tests, pictures and documents grew. The final DEF of run 8 is byte for byte the one of run 7, and every sign-off figure is equal.

Release run (commit 168da60)
----------------------------

::

    signoff 1.6d: mapper_slice (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  bench        14 of 14 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 203 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  drc          3 of 3 items passed, 488 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 539 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       14 of 14 items passed, 107 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mapper_slice: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release (``"release": true``), and nothing is open. The ``make signoff`` run before it gave the same verdict (31 passed, the lock compared), and all nine of the project's own checks passed:

::

    floorplan, utilization, SLVT and scan targets (final layout) pass
    equivalence of the placed netlist pass
    equivalence of the final netlist pass
    clock insertion, skew and port registers pass
    area by kind of cell, and the outline at the target utilization pass
    hand-off models against flat timing pass
    four-state X check, RTL and routed netlist pass
    scan shift through every chain pass
    hand-off netlist and SPEF timed flat against sign-off's slack pass

Figures: setup +36.4 ps (SS), hold +9.1 ps (FF), clock insertion 267.2 ps, skew 33.1 ps, port registers 17.5 ps from the mean, 54.8% utilization, die 29,872.3 um2, 58,695 placed cells, 9,209.3 um2 of standard cells, IR drop 0.64%, 45.8 mW. Each equals the README's table and run 7.

Hand-off views
--------------

``make handoff`` built every view from the final database, and the seven committed views in ``views/`` were byte for byte equal to them (sign-off's ``rebuilt`` check, and ``cmp`` by hand). The models matched flat timing at all three corners::

    corner SS: 940 arcs of 237 ports, worst inst_id[0] hold_fall at +5.8 ps (limit 10.0)
    corner TT: 940 arcs of 237 ports, worst inst_id[0] hold_fall at +3.7 ps (limit 10.0)
    corner FF: 940 arcs of 237 ports, worst inst_id[0] hold_fall at +2.7 ps (limit 10.0)

The hand-off SPEF gave sign-off's worst slacks within 0.001 ps (``CHECK SPEF PASS: 12 figures within 1.0 ps``).

``make gds-picture`` drew the GDS with the abstract over it (``08_gds_abstract.png`` beside this record)::

    outline 141.12 x 211.68 um; GDS extent (0,-0.023;141.12,211.703)
    237 signal pins in the abstract, 237 on a GDS pin shape of their layer
    shapes on M8 and M9: GDS 0, abstract 0

The picture shows the west and east M4 pins in the middle band, the M3 pins on the south edge, the 26 M7 supply pins over the whole height, and the abstract's pins on the GDS pin shapes. The GDS extent reaches 23 nm past the outline at the bottom and top. The furthest shapes are on M5 (23 nm), M3 (17 nm) and M4 (12 nm), and the M7 supply pins end 9 nm out, as in the abstract. These are line ends at the die edge, which sign-off's DRC and routing checks passed; no rule on the outline itself was checked here. The GDS of run 8 differs from run 7's only in its header.

Not checked in this run
-----------------------

The DRC deck ran on its default draw of 66 of the 330 windows. After the release run, four more draws ran on the same layout (``signoff run --only drc --seed N`` for seeds 2 to 5, each with its own output folder), and each passed (``PASS  drc  3 of 3 items passed``, 748 to 754 s). How many distinct windows the five draws cover together was not counted. Timing, power and IR drop through the RAMs rest on their typical-only view.
