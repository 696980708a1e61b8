Mapper slice release 1.0
========================

Release 1.0 hands the mapper slice to chip integration as one hardened macro, ``mapper_slice``, on ASAP7 at 900 MHz. It is commit 168da60, tagged ``v1.0``. The release run (run 8) cloned that commit into an empty folder, rebuilt it with ``make signoff`` from an empty build folder on eight threads, and then ran ``signoff run signoff/mapper_slice.toml --release`` on that layout. Every figure below comes from run 8 unless another run is named.

Contents
--------

=============================  ==========================================================================
View                           Where
=============================  ==========================================================================
GDS                            ``build/mapper_slice/6_final.gds`` (``make signoff`` or ``make gds``)
Abstract (LEF)                 ``views/mapper_slice.lef``
Timing models (SS, TT, FF)     ``views/mapper_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
Routed netlist                 ``build/mapper_slice/handoff/mapper_slice.v`` (``make handoff``)
Parasitics (SPEF)              ``build/mapper_slice/handoff/mapper_slice.spef`` (``make handoff``)
Constraints, both modes        ``views/mapper_slice_func.sdc``, ``views/mapper_slice_shift.sdc``
Pin order                      ``views/pin_order.txt``
=============================  ==========================================================================

The GDS, the netlist and the SPEF are too large to commit and are rebuilt from the release commit, which gives them exactly. Run 8 found the committed views equal to the rebuilt ones. The integration notes (Mapper slice integration notes) give the outline, pins, clock insertion, port budgets, hold margin, spare cells, link and reset rules, and what rests on the SRAMs' view.

Targets and results
-------------------

=====================================  ====================  ================================================
Target                                 Specification         Run 8
=====================================  ====================  ================================================
Clock, setup at SS with 5% OCV         900 MHz (1111 ps)     +36.4 ps worst slack; +135.8 TT, +184.5 FF
Hold at SS and FF                      met                   +9.1 ps worst (FF), +24.7 ps at SS
Event port delay in and out            500 ps                met (sign-off's port budgets)
Merge port delay in and out            722 ps                met; the worst setup path starts at ``mg_out_credit``
Event latency west to east             3 cycles              3 cycles, asserted on every event by the bench
Throughput                             1000 events/kcycle    1000 (bench workload run)
Clock insertion delay                  at most 350 ps        267.2 ps mean at SS (sign-off)
Clock skew                             at most 80 ps         33.1 ps; port registers 17.5 ps from the mean
Die area                               at most 30,148 um2    29,872.3 um2 (141.12 x 211.68 um)
Utilization                            54%                   54.8%
SLVT share                             at most 32%           4.5% of 58,695 cells
Static IR drop                         3% per rail           0.64% (4.5 mV)
Liberty models at SS, TT, FF           within 10 ps or 3%    worst arcs 5.8, 3.7 and 2.7 ps
=====================================  ====================  ================================================

The slice has 50,588 synthesized cells (11,452 registers) and eight SRAMs, and 288 spare cells for metal-only ECOs. Power on the workload is 45.8 mW, with no target set. Run 7 (commit ffb38ce) measured every figure above the same, and the worst paths of each mode are in its record (The 54% outline with spare cells).

The three timing models match flat timing of the layout within 10 ps or 3% at every arc (``make check-models``). The hand-off netlist and SPEF, timed flat, give sign-off's worst slack in both modes at all three corners within 0.001 ps (``make check-spef``).

The GDS was drawn once with the abstract over it (``make gds-picture``, ``runs/08_gds_abstract.png``, Release 1.0 run record): the outline is 141.12 x 211.68 um, all 237 signal pins of the abstract lie on a GDS pin shape of their layer (M4 on the west and east edges, M3 on the south edge), and neither file has a shape on M8 or M9.

Estimates
---------

The SRAMs are the kit's example macros with a typical view only. Their delays take a 10% derate each way, and their setup and hold checks are timed at the typical view's values without one. Their power is what the view states (36.4 mW of the 45.8 mW on the workload), and the IR drop counts 2 mW for each. The DRC deck ran on 66 of the die's 330 windows in each of five draws, which all passed (the release run and seeds 2 to 5). Power comes from the workload run without cell delays, so glitch power is left out.

Open items and known weaknesses
-------------------------------

No item is open in sign-off: ``signoff/pending`` does not exist and the release run passed with nothing open. The weaknesses below fail no check.

* One control mutant survives sign-off's draw (19 of 20 caught): the chainer's window without its reset. A proof by k-induction shows that no output tells it apart from the design after reset (``make proof-window-reset``). The proof's 20 groups assume each other one cycle late, and no check shows that those assumptions can all hold at once.
* Sign-off's comparison of the final netlist with the RTL leaves 24 of 35,190 compare points (bits of the chainer's window products) on 20,000 random cycles. The project's own equivalence check proves the placed and the final netlist equal to the RTL, with ``scan_en`` at 0.
* Scan shift is timed by sign-off at 10 ns, and its function by the project's own shift simulation, which has no delays. The 48 spare flops are on no scan chain.
* The merge table assertion is in the RTL, so sign-off's gate-level runs of the bench go without it. The credits run holds some credits beyond the row's 16-cycle contract, which the table bound does not cover.
* The hand-off SPEF check's bad input needs a finished sign-off report, so sign-off cannot plant it. It was planted by hand on run 7.
* The pipeline latencies in the plan are not measured unit by unit, and the port registers' distance from their pins is not measured.
* Metal of the power grid on M3 to M5 ends up to 23 nm beyond the north and south edges of the outline, at 15 places on each edge. The abstract does not show it. A chip that places slices closer than that north to south must check the spacing.
* The shift-mode timing of the kit's clock gate depends on a ``when`` condition in its Liberty, which the chip must remove as sign-off does (Mapper slice integration notes, Views).
