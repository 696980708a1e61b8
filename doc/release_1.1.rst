Mapper slice release 1.1
========================

Release 1.1 replaces release 1.0 of ``mapper_slice`` in the chip without a change to its floorplan. The outline (141.12 x 211.68 um), the core, the signal pins with their layers, shapes and places, and the pin order are those of 1.0, and sign-off's frozen check holds them to 1.0's final layout on every run. The RTL is unchanged. It is commit a367565, tagged ``v1.1``. The release run (run 11) cloned it into an empty folder, rebuilt it with ``make signoff`` on eight threads and passed ``signoff run signoff/mapper_slice.toml --release`` on that layout. Every figure below comes from the release run unless another run is named.

What changed from 1.0
---------------------

=========================================  ================================================================================
Change                                     Effect
=========================================  ================================================================================
Grid ends and edge rows                    No shape of the GDS or of the abstract lies beyond the outline on any layer. In
                                           1.0 grid metal on M3 to M5 reached 23 nm beyond the north and south edges, the
                                           supply pins 9 nm and the edge rows' cells 22 nm. The edge rows are now empty, and
                                           the supply pins end at 0 and 211.68 um.
Spare cells                                36 groups (432 cells, 54.6 um2) instead of 24 (288 cells, 36.4 um2). The new
                                           groups lie over the channels between the RAMs, so every register is within
                                           30 um of a group (27.0 um at worst, 78.9 um in 1.0).
Link port registers                        The 214 registers behind the ``ev_*`` and ``mg_*`` pins sit within 4.1 um of
                                           their pins (up to 142.4 um in 1.0). Outputs leave in at most 178.1 ps at SS.
Setup and hold repair                      Setup is repaired to a 45 ps margin, and the last hold misses of the routed
                                           layout are repaired by a scripted ECO stage: +75.7 ps setup at SS and +12.7 ps
                                           hold at FF, against +36.4 and +9.1 ps in 1.0.
New own checks                             The GDS picture fails on any shape beyond the outline, the area report on a
                                           unit beyond the spare reach, the clock report on a link port register more than
                                           10 um from its pin. Sign-off's frozen check holds outline, pins and pin order.
Window reset proof                         A bounded check from reset shows the proof's 20 groups holding together,
                                           none assumed, for the first 15 cycles (``make proof-window-reset-joint``).
Bench                                      The credits_contract run keeps every credit within the 16-cycle contract,
                                           drains the slice's credits 59 times and checks the RTL's merge table against
                                           the plan's bound of 16 entries.
=========================================  ================================================================================

Views and what the chip must update
-----------------------------------

=============================  ==========  ======================================================================
View                           Changed     What the chip does
=============================  ==========  ======================================================================
GDS                            yes         Replace. Same outline and pins; the layout inside is new.
Abstract (LEF)                 yes         Replace. Signal pins unchanged; supply pins and obstructions end at the
                                           outline.
Timing models (SS, TT, FF)     yes         Replace and time again. The mean clock arrival at SS moves from 267.2 to
                                           277.7 ps, so the chip's tree must be balanced again.
Routed netlist, SPEF           yes         Replace (``make handoff``). Cell and net names inside have changed.
SDC, both modes                yes         Replace. The budgets are unchanged; the reference registers are new.
Pin order                      no          Nothing.
=============================  ==========  ======================================================================

The Mapper slice integration notes give the new insertion per corner, the port register figures, the spare groups and the hold margin.

Targets and results
-------------------

=====================================  ====================  ================================================
Target                                 Specification         Run 11
=====================================  ====================  ================================================
Clock, setup at SS with 5% OCV         900 MHz (1111 ps)     +75.7 ps worst slack; +163.3 TT, +201.9 FF
Hold at SS and FF                      met                   +12.7 ps worst (FF), +29.6 ps at SS
Event port delay in and out            500 ps                met (sign-off's port budgets)
Merge port delay in and out            722 ps                met
Event latency west to east             3 cycles              3 cycles, asserted on every event by the bench
Throughput                             1000 events/kcycle    1000 (bench workload run)
Clock insertion delay                  at most 350 ps        277.7 ps mean at SS (sign-off)
Clock skew                             at most 80 ps         35.3 ps; port registers 18.5 ps from the mean
Die area                               at most 30,148 um2    29,872.3 um2 (141.12 x 211.68 um)
Utilization                            54%                   55.3%
SLVT share                             at most 32%           6.7% of 60,641 cells
Static IR drop                         3% per rail           0.62% (4.3 mV)
Liberty models at SS, TT, FF           within 10 ps or 3%    worst arcs 4.8, 3.4 and 2.6 ps
=====================================  ====================  ================================================

Power on the workload is 45.9 mW (36.4 mW of it in the SRAMs' view), with no target set. The GDS drawn with the abstract over it (``make gds-picture``, ``runs/10_gds_abstract.png``) has its extent at exactly 0 to 141.12 by 0 to 211.68 um, all 237 signal pins of the abstract on a GDS pin shape of their layer, and nothing on M8 or M9.

Estimates
---------

The SRAMs are the kit's example macros with a typical view only. Their delays take a 10% derate each way, and their setup and hold checks are timed at the typical view's values without one. Their power is what the view states, and the IR drop counts 2 mW for each. The DRC deck ran on 66 of the die's 330 windows in each draw, and five draws passed on the run 10 layout (sign-off's own and seeds 2 to 5). Power comes from the workload run without cell delays, so glitch power is left out.

Open items and known weaknesses
-------------------------------

No item is open in sign-off: ``signoff/pending`` does not exist. The README lists each known weakness, none of which fails a check.
