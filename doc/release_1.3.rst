Mapper slice release 1.3
========================

Release 1.3 adds the flow that builds a functional fix on the spare cells by changing metal and via masks only, and shows it on release 1.2's 900 MHz layout with two trial changes. The released design does not change: the RTL, the final layouts and the views of both grades are release 1.2's, and the trial changes are not for the chip. The release commit is bfd730c, tagged ``v1.3``. Its release run (run 18) cloned it into an empty folder and ran ``make signoff SIGNOFF_ARGS=--release`` and ``make signoff GRADE=1ghz SIGNOFF_ARGS=--release``, which rebuilt both grades and both trial changes: all four SIGNOFF PASS with ``--release``, nothing open, and every figure equal to the record.

What was added
--------------

=========================================  ================================================================================
Addition                                   Effect
=========================================  ================================================================================
Metal-only change flow                     ``make eco-metal ECO=NAME`` (and ``GRADE=1ghz``) builds the change in
                                           ``eco/NAME/`` on the grade's final layout, which must equal release 1.2's by
                                           its sha256 (``eco/start.sha256``, ``eco/start_1ghz.sha256``).
                                           ``make eco-signoff ECO=NAME`` signs it off in the change's folder, a copy of
                                           the project with the change's RTL and model patches and regenerated cases.
Gate-level change                          ``flow/eco_change.tcl`` runs the change's script, which finds registers by
                                           name and takes the nearest free spare of each kind within 30 um, and fails on
                                           any added, removed, moved or resized cell.
Routing in place                           ``scripts/eco_def.py trim`` cuts back the wire to each pin that a net lost,
                                           ``flow/eco_route.tcl`` completes the changed nets on M2 to M5 with every
                                           other net held, and ``scripts/eco_def.py compare`` checks the result against
                                           the start (cells, other nets, layers, connectivity) and names the masks.
Timing, equivalence, scan                  Extracted timing at SS, TT and FF in both modes before and after, the
                                           project's equivalence check against the changed RTL, and the scan shift
                                           simulation on the changed netlist, in ``make eco-metal``.
Spare ledgers                              ``eco/ledger.txt`` and ``eco/ledger_1ghz.txt``, empty: no change is released.
Trial changes                              ``eco/strand_sense`` (one spare inverter in the chainer, run 16) and
                                           ``eco/enable_stage`` (a spare flop and NOR2 as one more register stage on the
                                           enable bit, run 17), both SIGNOFF PASS.
``make signoff``                           Also rebuilds every change of the grade and signs it off.
Planted faults                             A start DEF with one byte changed and a change asking for more AO22 than lie
                                           within reach, planted by sign-off; a change script without one connection
                                           and one without the spare flop's scan enable, run by hand.
CI                                         Runs each change script as a dry run on the placed layout.
Documents                                  The plan's section Metal-only changes (layers, reach, ledger, flow, spare
                                           flops, slack by unit and grade), review findings 14 to 18, the integration
                                           notes' section Metal-only changes, run records 16 and 17.
=========================================  ================================================================================

Views
-----

No view of either grade changed. ``views/`` and ``views/1ghz/`` are release 1.2's, and the release run rebuilt them equal. The final DEFs of both grades are byte-equal to release 1.2's (sha256 ``270c94ce...`` and ``3bffd9a3...``). A chip built on release 1.2 updates nothing.

The trial changes
-----------------

Both are on the 900 MHz layout and are not for the chip; neither enters a ledger.

===================  ==================================  ==================================
Figure               strand_sense (run 16)               enable_stage (run 17)
===================  ==================================  ==================================
Spares used          one INVx2, group 03 (east logic)    one SDFHx1 and one NOR2x1, group 21
                                                         (middle band)
Changed nets         3                                   7 (4 existing, 2 new, the tie net)
Wire added and cut   31.7 um added, 11.9 um cut          171.6 um added, 35.0 um cut
Masks re-spun        M1 to M5, V1 to V4                  M1 to M7, V1 to V6
Cells changed        0 added, removed, moved, resized    0 added, removed, moved, resized
Slack at SS and FF   +75.7 ps setup, +12.7 ps hold, as   +75.7 ps setup, +12.7 ps hold, as
                     released                            released
Scan chains          as released                         chain 4 grows to 1,432 flops
Sign-off             SIGNOFF PASS, 29 passed             SIGNOFF PASS, 29 passed
===================  ==================================  ==================================

Results of both grades
----------------------

Every figure of both grades in run 18 equals release 1.2's (run 15), as the README's table gives: 900 MHz setup +75.7 ps at SS and hold +12.7 ps at FF, 1 GHz setup +59.6 ps and hold +12.7 ps, with 21 of 21 and 13 of 13 planted faults caught and all ten own checks passed on each grade.

Open items and weaknesses
-------------------------

Nothing is on either grade's pending list, and no limit was found to misstate the requirements. The weaknesses of release 1.2 stand (README, Status). New with this release:

- A changed net that gains a pin while its kept wire runs above M5 is drawn again whole below M6, since the router routes a change on M2 to M5 only. The enable_stage trial's enable net is one, so that trial re-spins M6 and M7 and no metal layer stays frozen. Holding the upper wire fixed did not work: the router leaves a net with special wiring unrouted, and with M6 open to it, it taps the M6 wire.
- A spare flop used in the west joins one of the shortest chains, which lie in the east half: 51 um of scan wire and 172 um of new wire in all in the enable_stage trial, against the plan's 60 um for a change.
- The equivalence check of a change with a new register needs the spare flop named after that register in the checker's copy of the netlist; without it the check ended with no answer after 19 minutes. The planted missed connection also ended with no answer (after 27 minutes) rather than a counterexample, which fails the check but shows no failing trace.
- The trim and the connectivity check model wires, vias and patches as rectangles; sign-off's LVS traced both trials' GDS in full and passed.
- The planted equivalence and scan faults of a change are run by hand, not by sign-off, because each needs a change's whole flow.
- Sign-off's lock check is not applicable in a change's folder, which has no locked copy beside it. From the project's root, the change's configuration passes it (2 of 2).
- Each trial's sign-off DRC drew 66 of the 330 windows, which held only 26% and 43% of the changed nets' wiring. Six more draws on each trial passed, and the seven draws together hold all of each trial's changed wiring.
