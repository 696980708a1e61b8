Mapper slice design plan
========================

The mapper slice is the macro that a nanopore sequencing accelerator arrays 64 times, in four rows of 16. Each instance holds one shard of the reference index. Every event of every read passes through every instance of a row on a stream that enters on the west edge and leaves on the east edge three cycles later. Each instance seeds the read from the events, looks the seeds up in its shard, chains the hits and, when the read ends, merges its best chain into the record that travels east along the row on a credit-based link.

The block is hardened flat as ``mapper_slice`` on ASAP7 at 900 MHz. What the ports show, and every rule that decides a record, is in the interface specification (Mapper slice interface). This document explains how the block is built and why it is sized the way it is.

Data flow
---------

An event is registered at the west edge, in the middle band and at the east edge, so ``ev_out_*`` repeats ``ev_in_*`` exactly three cycles later. Nothing on that path depends on the rest of the slice. Beside it, the front end decodes configuration words and packs level events into seeds. Each seed is hashed to one of four banks, and the bank reads a bucket entry and then a position row. Matching lanes become hits, which enter the anchor queue together with the read's start and end markers. The queue feeds the diagonal sorter one item a cycle, the sorter feeds the chainer, and the chainer hands the read's best anchor to the merge table when the end marker arrives. The merge unit combines the table with the records arriving on ``mg_in_*`` and sends records east on ``mg_out_*``.

Nothing after the queue can stall. The queue absorbs bursts of hits, and when it cannot take all hits of a seed it drops them whole, so the model can reproduce every drop from the cycles at which seeds arrive.

Units
-----

Event path
  Three registers deep on every bit, with no enable. ``ev_in_*`` and ``ev_out_*`` are mirror pairs, so a row is wired straight across the channels.

Configuration decoder
  Decodes packets of configuration words (header, then 0, 1 or 4 data words) for the strapped ``inst_id`` or broadcast. It writes the registers, writes the bucket and position RAMs in the event's own RAM slot, and pulses a flush to the merge unit. Level events may lie between the words of a packet.

Seed packer
  Quantizes each level against the fifteen thresholds (the count of thresholds at or below the level), keeps the last six codes of the open read and forms a 24-bit seed from query index 5 up to 65,535. At a read's start event it copies the enable bit and the chain parameters (weight, coef, max_dist, band). A read is mapped only when that copy of the enable bit is set and the read reaches six events, so its start marker leaves with its first seed.

Hasher
  ``h1 = s ^ (s >> 13)``, ``h2 = h1 * 0x5BD1E9``, ``h = h2 ^ (h2 >> 11)``, all modulo 2^24. Bits 23:22 pick the bank, 21:14 the bucket and 3:0 the check tag. Both steps are invertible, so distinct seeds never share a hash, and the model builds the index with the same function.

Index banks
  Each of the four banks has a 256x32 bucket RAM (``fakeram7_256x32``) and a 256x128 position RAM (``fakeram_256x128``). A bucket names a first lane and a count within one position row, and lanes past lane 3 are ignored. Every event owns one bucket slot and, a cycle later, one position slot in every bank, whether it carries a lookup, a configuration write or nothing. Reads and writes therefore never meet on a RAM port, and the lookup order equals the event order.

Anchor queue
  32 entries. It pops one item a cycle and then takes a seed's start marker, hits and end marker together. Hits enter only while the occupancy after the pop plus everything entering stays at 30 or below. The two slots that hits cannot use are kept for markers, which are never dropped, because markers of different reads enter at least five cycles apart.

Diagonal sorter
  A 16-entry insertion buffer keyed by (read order, kind, strand, diagonal group, query index), with the diagonal group ``(position - query index) >> 8``. It emits its smallest item in every cycle in which it is full or holds an end marker, and then takes the queue's item. Equal keys leave in arrival order. Grouping diagonals by 256, rather than sorting by the exact diagonal, lets a predecessor with dx > dy reach the chainer before its successor, which the exact key would prevent.

Chainer
  A start marker loads the read's parameters and empties the window. Each anchor is scored against up to ``WINDOW_DEPTH`` earlier anchors of the read, with the pair term and the gap cost of the interface specification. The pair term is signed and only ``f(j)`` plus the pair term saturates. The local result is the anchor with the highest score, the earliest on a tie.

  Pair terms depend only on coordinates. They are computed in three stages (distances and minimum, gap cost, pair term) by one evaluator for each window entry, from a copy of the window taken when the anchor enters. The linear part of the gap cost needs no multiplier in the evaluators: coef times ``|dx - dy|`` equals coef times the difference of the two anchors' diagonals, so each anchor carries its own product ``coef * (position - query index)`` from a single multiplier at the chainer's entry, and each evaluator subtracts two products.

  Scores join the pair terms in three more stages. The score store holds ``WINDOW_DEPTH`` final scores and shifts when an anchor finishes, and a count of the anchors still in the score stages (0, 1 or 2) picks which stored score belongs to which window entry, so no needed score has been shifted out. A score that has just become final meets only one add, compare and select before it is registered again. Two cycles before the last stage the candidates ``f(j) + pair`` for j <= i-3 are compared pairwise, one comparator a pair, and the best of them (or the weight) is selected one-hot. One cycle before, ``f(i-2)`` plus its pair term is compared with that candidate. In the last stage ``f(i-1)`` plus its pair term is compared with the result. This last add, saturate, compare and select is the one-cycle loop of the design, and the newest anchor's coordinates fan out to every evaluator at the same time.

  The log term of the gap cost follows the leading-one position of g, a 17-entry table indexed by the four bits below it and a linear correction from the next eight bits, after the coarse table look-up of Evaluation of Functions on Microcomputers: exp(x), section 3C. For every power of two the result is exact, and elsewhere it is within 0.01 of log2(g). Only the two top fraction bits of the log reach the cost after halving and truncation, so the RTL reduces the table and its correction to three comparisons on the bits below the leading one, which gives the same cost as the table. The chain run covers every leading-one position and coarse code at every window distance through the whole slice, and a unit simulation (``make unit-log2``) compares ``log2_gap`` with the model's log term over all 65,536 gaps.

Merge and configuration
  The merge table holds 32 entries in read order. An entry is reserved with the read's tag at the event that closes a mapped read, filled when the chainer returns the result with the entry's index, and freed when the read's west record is merged (together with every older entry) or, at the row head, when the result is sent east. A west record meets the newest entry with its tag, because an older entry with the same tag can only be one whose record never came. West records wait in a 4-entry buffer, and each freed buffer entry returns a credit.

Pipeline
--------

The latencies below are those of the RTL, counted from the cycle in which an event or record is offered at the west pins. Only ``log2_gap`` has a simulation of its own, so the RTL column is not backed by a separate measurement. No record depends on them, since every unit after the lookup sees the same event order and the queue is the only place where time decides an outcome.

==============================  =========================  ==========================================
Path                            Planned                    RTL
==============================  =========================  ==========================================
``ev_in`` to ``ev_out``         3 cycles, fixed            3 cycles (asserted by the bench)
Event to queue entry (lookup)   about 10 cycles            7 cycles
Queue                           1 to 32 cycles             by occupancy
Sorter                          1 to 16 cycles             by occupancy, plus 1 input register
Chainer, item to result         about 6 cycles             8 cycles
Close to reservation            at most 6 cycles           2 cycles
``mg_in`` to ``mg_out``         3 cycles when not waiting  3 cycles
==============================  =========================  ==========================================

Merge table bound
~~~~~~~~~~~~~~~~~

The table must never fill while the row keeps its link contract, so its size follows from the longest time an entry can live at the last instance of a row (instance 15).

The local result of a read is ready at most 64 cycles after its closing event reaches an instance: 7 cycles of lookup, then the end marker waits behind at most 31 items in the queue and 15 in the sorter (32 cycles, and 17 with the sorter's input register), and then 8 cycles in the chainer. The row head sends its own record at most 3 cycles after that, so the record leaves the head at most 67 cycles after the closing event left it.

A record then moves east at three cycles an instance, exactly like the events, so its lag behind the closing event does not grow with the instance index. It grows only when the record waits for a local result, and every instance has its result within the same 64 cycles, so the lag stays at 67 cycles. A credit stall at the east end of the row holds the records of every instance at once, so it adds once and not once for each instance. The east end returns a credit within 16 cycles, and the credit takes about 3 cycles to reach the sender, so a record waits at most about 19 cycles for a credit. With 3 cycles to merge and send, an entry at instance 15 lives at most about 67 + 19 + 3 = 89 cycles.

Mapped reads close at least five cycles apart. A gap of five comes only when a read closed by the next read's start event is followed by that read's own end event, and the gap after that end event is at least six, so two gaps of five never follow each other. Any 89 cycles therefore hold at most 16 closes (for example at cycles 0, 5, 11, 17 and on every six cycles to 89), so at most 16 entries are live when the next read closes and needs its own, that is 17 entries at the bound. A 17-entry table would be exactly full there, with no margin for the pipeline estimates above or for records bunched behind a slow result. With 32 entries there are 15 to spare, which covers an entry lifetime of up to about 170 cycles. The case generator requires that the model's table never fills in any case, and an assertion in the merge unit stops any bench run in which the RTL's table fills. The credits_contract run holds the table to a stated 16 entries, one under that bound, while its east end keeps the contract and still drains the slice's credits. The generator checks the model's table for it, and a checker bound into the merge unit checks the RTL's. A filled table would also show as a missing record wherever the lost local result would have won the merge.

Size
----

===================================  ============  ===========
Unit                                 Cells         Flops
===================================  ============  ===========
Event path, seed packer, hasher      3,300         450
Index bank logic (four)              3,000         600
Anchor queue                         5,000         1,500
Diagonal sorter                      3,500         750
Chainer, ``WINDOW_DEPTH`` = 16       36,000        2,800
Merge and configuration              3,800         1,500
Total                                about 54,600  about 7,600
===================================  ============  ===========

The chainer grows by roughly 2,000 cells an evaluator and its pairwise comparators by the square of the depth, so ``WINDOW_DEPTH`` is set from the first synthesis count to come nearest 50,000 cells (about 14 on these estimates). Throughput does not depend on it.

At the 50,000-cell target, with about 7,000 scan flops at 0.36 um2 and the other cells at about 0.08 um2, the standard cells take about 6,000 um2, and a tenth more for the clock tree and repair makes 6,600 um2. The SRAMs take 7,022 um2 (four position RAMs of 16.72 x 84 um and four bucket RAMs of 8.36 x 42 um). At 54% utilization, counting cells and macros over the core, the core is (6,600 + 7,022) / 0.54, about 25,200 um2. A rectangle 1.5 times as tall as it is wide then has a width of sqrt(25,200 / 1.5), so the core is about 129 um by 194 um. The outline is set again from the measured cell area at RTL freeze.

The RTL was frozen at commit a59331f, with ``WINDOW_DEPTH`` at 18 (the first synthesis gave 46,995 cells at 16, 48,281 at 17 and 51,528 at 18). Since then the merge unit has gained one assertion (its table never fills), which adds no logic, and its tag search now takes the newest entry with the record's tag (release 1.4), which took synthesis from 50,588 to 50,952 cells at 900 MHz. The measured figures of the frozen design set the outline. The floorplan script takes the synthesized cells, the growth of the scan swap and a growth of 7% for the tree, hold buffers and repair, which the first routed run measured, and adds the spare cells and the RAMs:

=============================================  ==============
Figure (floorplan of run 10)                   Value
=============================================  ==============
Synthesized cells, registers                   50,588, 11,452
Cells from synthesis, before scan               7,682 um2
Scan swap                                         835 um2
Spare cells (432)                                  55 um2
SRAMs                                           7,022 um2
Core at 54%, taps included                     30,223 um2
Height, rounded down to 2.16 um                211.68 um
Width, two thirds of the height                141.12 um
Die                                            29,872.3 um2
=============================================  ==============

The height is a whole number of 2.16 um steps (eight rows, and a whole number of M4 tracks), so the north RAMs end at the core's edge with their pins on tracks. One step moves the utilization by about 1.1 points. The script rounds the height down, so the utilization lands at the target or just above it, and the width is then exactly two thirds of the height. The width is not a whole number of sites, so the rows end less than one site short of the east edge.

The specification's die area goal is at most 30,148 um2, which is 54% of the 16,280 um2 of standard cells, taps and RAMs in the layout of run 4. The built outline is 29,872.3 um2. On the final layout of run 10 the standard cells (9,360.0 um2), taps (135.7 um2) and RAMs (7,022.4 um2) fill 55.3% of the core. Release 1.0 filled 54.8%; the spare groups, the port registers at the pins and the repair to a setup margin added 151 um2. The floorplan check fails an outline over the goal and a final utilization under 54%.

Spare cells
~~~~~~~~~~~

A metal-only ECO after release needs cells that are already placed. The floorplan places 36 groups of 12 spare cells before placement: 18 groups on a 3 by 6 grid over the east logic, 6 on a 3 by 2 grid over the middle band, and 6 on a 2 by 3 grid over each of the channels north and south of the band, between the position RAMs. Each group holds a tie-low cell, two inverters, two buffers, two NAND2, two NOR2, an AO22 and two scan flops (SDFHx1), all in the regular Vt. The kit has no mux cell, so an AO22 with an inverter serves as one. That makes 432 cells and 54.6 um2, which count toward utilization.

Every register must lie within 30 um (along x plus y) of the centre of a spare group. An ECO that puts a spare gate into a register's input cone adds a wire there and one back, and at 30 um each way that is about 10 fF of wire (0.17 fF/um in the kit's wire model), which a BUFx2 drives and a fix of a few gates can absorb. The grids are sized for it: the east grid's cells are 19 by 35 um, the band's 27 by 15 um and the channels' 23 by 29 um, so no point lies more than about 27 um from a cell's centre. The channel grids were added in release 1.1, because the configuration decoder, seed packer, hasher, sorter and bank logic lie there and their nearest group had been up to 79 um away. ``make area-report`` gives, for each unit, the register furthest from its nearest group, and fails above 30 um.

Every input of a group is tied to its tie-low cell, whose net is named ``spare_gNN_low``. The cells are named ``spare_gNN_KIND_INDEX``, so an ECO script finds them with ``get_cells spare_g*``. They are fixed and marked do-not-touch, so no repair step resizes, moves or removes them. The spare flops hang on the clock tree, so an ECO needs no new clock wiring, and they are left out of the scan chains.

Floorplan
---------

Data flows west to east, and every SRAM has its pins on one vertical edge (on M4), so each bank's two RAMs face a shared channel that holds the bank logic. The regions below are those of the built outline (141.12 by 211.68 um).

==================  ============  ============  ==============================================================
Region              x (um)        y (um)        Contents
==================  ============  ============  ==============================================================
North bank block    0 to 80.5     127.7 to 212  Banks 0 and 1
Middle band         0 to 80.5     84 to 127.7   West port registers, seed packer, hasher, configuration decoder, middle event register
South bank block    0 to 80.5     0 to 84       Banks 2 and 3, mirrored about x
East logic          80.5 to 141   0 to 212      Anchor queue, sorter, chainer, merge, east port registers
==================  ============  ============  ==============================================================

In the north block, from the west edge, sit the position RAM of bank 0 (flipped so its pins face east), a 13 um channel, the bucket RAM of bank 0 (pins west), a gap, the bucket RAM of bank 1 (pins east), a 13 um channel and the position RAM of bank 1 (pins west). The south block is the same, mirrored. Macros sit flush with the die edges, with halos for taps and pin access.

The west and east pins lie in the middle band as mirror pairs, at equal height and on the same layer. The registers behind the link pins sit beside them, because the merge port leaves only 359 ps inside the macro at each end and the chip's wire between two slices should be all that lies between two registers. The floorplan fixes each register that an ``ev_*`` or ``mg_*`` port reaches through logic (214 registers for 212 ports, three of them the east credit counter) in the free sites nearest its pin before placement, and frees them again after global placement. Each must end within 10 um (along x plus y) of its pin, which allows for legalization and for two registers in one row, and the clock report fails beyond that. In release 1.0 they were left to the placer and lay up to 142.4 um from their pins.

The rows on the north and south edges stay empty under placement blockages. A cell's wells and implants reach 22 nm beyond its row, and the rails on the die edge would put half their width and their vias beyond it, so every shape of the layout stays within the outline. Clock, reset, scan and ``inst_id`` pins use the south edge. The event stream crosses over the RAMs on M5 to M7. On the estimates the east logic is the densest region (about 57%), so the queue and sorter may move into the middle band if placement shows congestion there.

Clocking
--------

There is one clock, ``clk``, entering at the south edge below the east logic. Its tree is routed on M5 and above with LVT or SLVT buffers, and the RAM clock pins hang on the register tree. Insertion delay must be at most 350 ps and skew at most 80 ps at every register and RAM clock pin, at the slow corner with extracted parasitics, so that one chip-level tree can balance all 64 instances. The port registers on both edges lie far from the clock pin and must still arrive within 30 ps of the mean arrival of all registers, so the tree balances them as a group.

Clock gates sit behind ``clock_gate`` on the window, queue, sorter, configuration and merge registers. Each gate is open while the slice is in reset and is forced open by ``scan_en``.

Modes and budgets
-----------------

=======  ========  ==============================
Mode     Period    Use
=======  ========  ==============================
func     1.111 ns  Normal operation at 900 MHz
shift    10 ns     Scan shift at 100 MHz
=======  ========  ==============================

The budgets below hold at the slow corner (SS, 0.63 V, 100 C) with 30 ps setup uncertainty and 5% derate.

==================================  ==========================================================
Path                                Budget
==================================  ==========================================================
Register to register                1111 ps less 30 ps uncertainty and the 5% derate
Event input or output, inside       1111 - 500 - 30 = 581 ps
Merge input or output, inside       1111 - 722 - 30 = 359 ps
RAM clock to output                 218 ps typical, taken with a 10% derate (estimate)
Scan shift                          10 ns
==================================  ==========================================================

The RAMs come with a typical view only, so every figure that rests on them is an estimate. Cells are RVT and LVT, and SLVT serves only the paths that need it, within 32% of cells.

Reset
-----

``rst_n`` is registered once at the top and the registered copy resets every register synchronously. It must be held low for at least two cycles, and the first cycle in which the ports accept an event or a record is the second cycle with ``rst_n`` high at the pin. The interface specification gives the exact cycles (Reset). The RAMs keep their contents through reset, so after a reset only the registers are written again. The chip resets a row as a whole, so both ends of every link restart together with four credits.

Scan
----

Every flop is a scan flop with a synchronous reset. Eight chains are stitched by placement and balanced within one flop, with ``scan_in`` and ``scan_out`` on the south edge. ``scan_en`` also forces every clock gate open. ASAP7's scan flop inverts along the chain, which the shift simulation takes into account.

Power
-----

The grid has rails on M1 and M2, straps on M5 and M6, and vertical straps on M7 that are the block's VDD and VSS pins. M8 and M9 belong to the chip. The grid script leaves out the two rails on the die edge with their via stacks, and ends every strap and supply pin at the die edge, so that no grid metal lies beyond the outline. Each RAM's M4 supply pins join the M5 straps above it. Static IR drop must stay within 3% on each rail, with 2 mW counted for each SRAM.

Speed grade at 1 GHz
--------------------

A second speed grade runs at 1 GHz (``func`` at 1.000 ns). It is hardened from the same RTL, in the same outline (141.12 x 211.68 um), with the same pins, pin order, grid pins and spare groups, so that a chip built for either clock has the same floorplan and channels. A chip uses one grade in all its sites, since a row runs on one clock and the chip's tree is balanced to one insertion delay. Both grades hand off a macro named ``mapper_slice``; the grade's views lie in ``views/1ghz/`` and name their grade in their headers. ``make GRADE=1ghz`` builds it in ``build/mapper_slice_1ghz/`` with its own constraints (``constraints/1ghz/``) and settings (``flow/settings_1ghz.tcl``), and its sign-off configuration is ``signoff/mapper_slice_1ghz.toml``. The 900 MHz grade builds from the same checkout as before.

==================================  ==========================================================
Path (SS, 1 GHz)                    Budget
==================================  ==========================================================
Register to register                1000 ps less 30 ps uncertainty and the 5% derate
Event input or output, inside       1000 - 650 - 30 = 320 ps
Merge input or output, inside       1000 - 650 - 30 = 320 ps
Reset, straps and scan, inside      1000 - 450 - 30 = 520 ps
RAM clock to output                 218 ps typical, taken with a 10% derate (estimate)
Scan shift                          10 ns, as at 900 MHz
==================================  ==========================================================

Both links cross the channel unregistered, from one slice's output register to the next slice's input register. With 650 ps outside at each end, each slice keeps 320 ps inside, and 1000 - 2 x 320 - 30 = 330 ps remain for the channel's wire and the chip's skew, on the event link and the merge link alike. Every other target of the 900 MHz grade holds unchanged: insertion delay at most 350 ps, skew at most 80 ps, port registers within 30 ps of the mean arrival, utilization 54% or more, SLVT at most 32% of cells, static drop at most 3% a rail (2.22 mW a RAM at 1 GHz), models within 10 ps or 3%, event latency three cycles and one event a cycle.

Starting point. Release 1.1's layout timed at 1.000 ns (run 12) fails 63 endpoints, by 35.3 ps at worst: 60 in the chainer's pair evaluators, fed from the window registers through 20 to 28 cells, and 3 in the hasher, fed from the seed packer through the carry chain of the seed sum (30 cells). No port path fails: release 1.1's port paths fit the 320 ps budgets. Each group misses by under 4% of its path, and the paths are built of LVT cells with a few SLVT, as synthesis and repair at 1111 ps left them.

How each group closes, in this order, judged at placement and global route:

- Both groups first by synthesis at 1.000 ns: synthesis then maps the pair evaluators' adders and compares and the seed sum's carry chain for the shorter period, with faster structures and flavours on their cones alone. The RTL stays as released.
- SLVT only on the paths that need it. The plan holds SLVT to at most 15% of cells, half the limit of 32%: an SLVT inverter leaks about ten times an LVT one and a hundred times an RVT one (INVx2 at TT: 10,128, 971 and 98 pW), and the grade's power is reported with its leakage share beside the 900 MHz figure. Synthesis keeps its price on SLVT area (4%), which held release 1.1 at 6.7%.
- Sizing and placement of the critical units by the same repair and placement as at 900 MHz; the chainer sits in the east logic beside the anchor queue and sorter that feed it.
- Useful skew only if the paths above still miss, within the 80 ps skew target and 30 ps of the mean at the port registers; none is planned.
- Setup is repaired to a 45 ps margin after the clock tree and at global route, as at 900 MHz, so that the routed layout keeps about 20 ps beyond what repair on estimates sees. Hold is repaired to 10 ps at global route and 12 ps by the routed ECO stage at FF.
- An ECO on the routed layout mends what is left, as a scripted stage (``5_eco``).

If a group still misses after these, the RTL may change at that path's cause, with the report that shows it as the reason, the locked testbench passing unchanged and the interface keeping its cycle behaviour; the 900 MHz grade is then released again from the same RTL.

Metal-only changes
------------------

A functional fix found after the base layers are made is built from the spare cells by changing metal and via masks only. Such a change may reconnect pins, use spare cells where they stand, and add, remove or reroute wires and vias. It never adds, moves, resizes or removes a cell (fill and taps included), and it keeps the pins, the pin order and the outline. The flow and two trial changes on the 900 MHz layout that show it working start from release 1.2's final layouts, which release 1.3 kept unchanged, and run at commit bfd730c (tag ``v1.3``). Release 1.4 has new layouts, so a change on it needs the start hashes and the slack table below renewed first. The trial changes are not for the chip.

=====================================  ==================================================================
Item                                   Where
=====================================  ==================================================================
The flow                               ``make eco-metal ECO=NAME`` (``GRADE=1ghz`` for the 1 GHz grade), then ``make eco-signoff ECO=NAME``
A change                               ``eco/NAME/``: ``rtl.patch``, ``model.patch`` (model and case generator), ``change.tcl`` (the gate-level change), ``mapper_slice-eco-NAME.toml`` (its sign-off configuration) and ``README.rst`` (what it changes)
Its folder                             ``build/mapper_slice_eco_NAME/`` (``build/mapper_slice_1ghz_eco_NAME/``), a copy of the project with the patches applied, and the layout steps in its ``build/``
The start                              the grade's ``6_final.def`` as ``make`` builds it, which must match the sha256 in ``eco/start.sha256`` (``eco/start_1ghz.sha256``), release 1.2's
Spare ledger                           ``eco/ledger.txt`` and ``eco/ledger_1ghz.txt``
Layer settings                         ``flow/eco_settings.tcl``
=====================================  ==================================================================

Layers and masks
~~~~~~~~~~~~~~~~

We measured the released 900 MHz layout before naming the layers (the 1 GHz layout is within a point of it). Every spare pin lies on M1, and the router reaches it through V1 from M2. The 36 tie nets carry 186 um of wire, 65% on M2, 4% on M3 and 31% on M4 (an M4 hop over the group's two flops), joined by vias from V1 to V3, so untying a spare input changes M2 to M4. The signal wiring of the whole layout lies 15% on M2, 26% on M3, 20% on M4, 19% on M5, 12% on M6 and 9% on M7, and none of it on M1.

A change therefore routes its new wires on M2 to M5 (``eco_min_layer`` and ``eco_max_layer``), through V1 to V4. The router draws no wire on M1, which holds the cells' pins and rails, but every VIA12 that lands on a pin has its pad on M1, so a change that reconnects a pin also re-spins M1. M6 and M7 hold the power straps and the event stream's wires over the RAMs and get no new wire. A changed net keeps the wires that still lead to its pins, and the masks that a change re-spins are those of the wires it adds or cuts. The flow prints them (``masks changed`` in ``8_compare.txt``), and the change's sign-off configuration keeps every other layer frozen. One case costs more: the router takes up again the whole wire of a changed net that gains a pin while its kept wire runs above M5, so that net's M6 and M7 change too. The strand_sense trial re-spins M1 to M5 and V1 to V4. The enable_stage trial re-spins M1 to M7 and V1 to V6, because the enable bit's net, which gains the NOR2's input, ran 16 um on M6 to the scan path's hold buffer.

Reach, kinds and ledger
~~~~~~~~~~~~~~~~~~~~~~~

Each group holds a TIELOx1, two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one AO22x1 and two SDFHx1, all RVT, so the slice has 72 spare flops and 36 AO22. A change takes, for each new gate, the nearest free spare of its kind whose centre lies within 30 um (x plus y) of every pin that the gate connects. A tap on the reset or scan enable tree uses the net of that tree nearest to the spare. When no spare of a kind is within reach, the change stops and names the kind, the place and the nearest free spare. Groups stand 19 to 35 um apart, so a change finds one or two spares of each kind within reach, and seldom two AO22.

The ledger of a grade lists, in release order, the spares that its released changes use. A change reads only that list, so spares of changes released before it are taken and its own are free when it is built again. Trial and planted changes never enter a ledger, so both ledgers are empty at release 1.3. Both grades place spares with the same names, so each grade has its own ledger.

The flow
~~~~~~~~

1. The start layout is checked against release 1.2's sha256 and copied into the change's folder. A rebuild with another thread count or tool version would place and route differently, and its masks would fit no base layers that were made, so a mismatch stops the flow.
2. The change's RTL and model patches are applied to a copy of the project, and the cases are regenerated from the changed model. The testbench files stay as they are. The changed RTL is synthesized as the reference for the equivalence checks.
3. The gate-level change (``flow/eco_change.tcl`` running ``eco/NAME/change.tcl``) finds registers by the names that synthesis keeps and every other net and pin by query from them. Inputs that a change uses are taken off the group's tie net, and the others stay tied. Do-not-touch is lifted only on the spares and tie nets that the change uses and is set again after. The step fails when any cell was added, removed, moved, resized or re-placed.
4. Routing edits each changed net in place. ``scripts/eco_def.py trim`` first cuts back, on every net that lost a pin, the wiring that led only to that pin: every shape on the lost pin goes, and then every shape that no longer joins two others, until each remaining branch ends on a pin that stays. The router (``flow/eco_route.tcl``) then runs in a scratch copy. Every net outside the change is made special, with its shapes as special wires, because the router otherwise also reroutes neighbouring and clock nets and honours neither a FIXED wire type nor do-not-touch. The changed nets keep their trimmed wires, and the router adds what their new pins need on M2 to M5. The step runs no repair, placement or fill command, and fails on overflow, a DRC error, an unrouted changed net or a wire outside the layers. ``scripts/eco_def.py splice`` puts the changed nets' wiring into the changed DEF, and ``scripts/eco_def.py compare`` checks the result against the start: every component, pin, supply wire and blockage and every other net must be unchanged, cells added, removed, moved and resized must all be zero, new wiring may lie only on M1 (via pads) to M5, and every changed net must join all its pins through its wiring.
5. The netlist, the GDS and the abstract of the changed layout. The abstract and pin order must equal release 1.2's (sign-off's rebuilt check).
6. Extraction and timing at SS, TT and FF, in both modes, on the start and the changed layout, with the worst setup and hold through each changed net (``timing.txt``).
7. The equivalence check of the changed routed netlist against the changed RTL, the scan shift simulation on the changed netlist, and the whole sign-off on the change's configuration in its folder, recorded with ``--record``.

Timing is repaired by metal only. A hold path that a change makes too short takes a spare buffer, or two spare inverters, as a delay, and a setup path that its wire makes too long moves to another layer or takes a spare buffer. A change that cannot close that way stays open. The released layout keeps 12.7 ps of hold at FF, so the flow reports the hold of every path through a changed net.

Spare flops
~~~~~~~~~~~

A spare flop has only a QN output and no reset. A register with a synchronous reset therefore stores the data ANDed with ``reset_n``, which a spare NOR2 forms from the inverted data and the inverted reset, and its QN then gives the loads the polarity that the register's own QN gave them. A load enable takes the group's AO22 as a multiplexer. The flop's SE is joined to the nearest net of the ``scan_en`` tree that carries it uninverted. The flop then goes in front of the nearest flop of a shortest chain, so that the chains stay within one flop of each other: release 1.2's chains 0 to 3 hold 1,432 flops and chains 4 to 7 hold 1,431. Chains 4 to 7 lie in the east half, so a spare flop used in the west gets a long scan wire (51 um in the enable_stage trial). Moving an end flop between neighbouring chains does not help there, since chains 0 to 3 are all the longer ones and the ends of chain 3 lie about 55 um from those of chain 4.

Slack a change may spend
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives each unit's worst setup slack at SS and worst hold slack at FF on release 1.2's layouts, over the unit's register endpoints, timed with the functional constraints on the extracted wires one corner at a time (they agree with sign-off within 1 ps). A change in a unit may spend its setup slack less 10 ps, which covers the flow's timing against sign-off's and the load that new wires add to neighbouring paths. Every path that it reroutes must keep 10 ps of hold at FF, the hold margin of the routed flow.

=======================  ==============  =============  ==============  =============
Unit                     900 MHz setup   900 MHz hold   1 GHz setup     1 GHz hold
=======================  ==============  =============  ==============  =============
Event path               282.6           14.2           69.9            13.1
Configuration decoder    184.1           14.7           149.2           14.8
Seed packer              112.2           13.9           96.6            15.1
Hasher                   75.0            16.5           76.7            14.7
Index banks              276.4           16.7           289.0           16.4
Anchor queue             225.0           14.1           176.9           14.4
Diagonal sorter          139.5           15.4           103.8           14.8
Chainer                  76.4            12.7           72.4            12.7
Merge unit               83.7            15.1           60.1            14.8
Paths to outputs         138.4           29.7           128.9           27.0
=======================  ==============  =============  ==============  =============

Slacks in ps. At 1 GHz the merge unit and chainer keep 60 and 72 ps, which one RVT spare and 60 um of wire (about 10 fF and 40 ps at SS) can use up, so a change there at 1 GHz should stay within the unit's own cone.

Trial changes
~~~~~~~~~~~~~

Two trial changes show the flow on the 900 MHz layout. Each is one that a late fix plausibly needs, where the slack allows a spare cell and its wire. Neither is for the chip, and neither enters a ledger.

============  ==========================================================  ============================================
Change        What it does                                                Spares
============  ==========================================================  ============================================
strand_sense  The chainer records its best anchor's strand inverted (a    one inverter in the east logic
              combinational change in the east logic)
enable_stage  One more register stage on the control register's enable    one scan flop and one NOR2 in the middle band
              bit on its way to the seed packer
============  ==========================================================  ============================================

A third, planted change asks for four AO22 beside the east credit counter and must stop. A change script that misses one connection must fail the equivalence check, and one that leaves the spare flop's scan enable tied must fail the scan shift simulation (The project's own checks).

Verification
------------

The Python model in ``model/mapper_model.py`` defines every function bit-exactly and the anchor queue and sorter cycle by cycle. It runs each case from the cycles at which events arrive, with a fixed internal latency that shifts every unit alike, and it writes the records expected on ``mg_out_*``. A reset clears every register of the model and keeps the RAMs. ``model/test_model.py`` checks its arithmetic directly (``python3 -m pytest model``).

Test cases
~~~~~~~~~~

``model/make_cases.py`` writes one folder a bench run under ``tests/cases/``. Every case writes all 1,024 bucket entries, then the position rows it uses, then the registers, and only then sends traffic. The generator asserts that each case exercises what it is for (drops in the queue run, a full sorter, saturation, a negative pair term that wins, the window edge) and, for most features, that a model with that feature broken gives different records.

================  ==================================================================================
Run               Covers
================  ==================================================================================
workload          One event every cycle, every seed exactly one hit, the slice as row head, 150 reads of 30 to 80 events
config            Writes and lookups of every RAM, lane ranges and counts, quantizer at every threshold, targeting, broadcast, abandoned and reserved packets, a read of 65,600 events
chain             g = 0, 1, 2 and large, a gap cost above min(dx, dy, w), saturation at 0 and 0xFFFF, both gap signs, a reverse-strand read, two anchors at one reference position (dy = 0)
window            Best predecessor at distances 1, 2, 3, ``WINDOW_DEPTH`` and ``WINDOW_DEPTH`` + 1, reads that would pair across a boundary, a full wrap of the read order
reads             Reads of five and six events, reads without anchors, a start that closes an open read, level events outside reads
queue             Queue drops, markers kept beside a drop, the sorter full and flushing
params            Parameter writes while the previous read is in the sorter and between a read's start event and its first seed, disabling and enabling in mid-read
merge             Both arrival orders, ties, records without an entry, a missing west record, tags that return while an entry of an earlier read with the same tag waits for a record that never comes
rowhead           Row head sending in order, credits returned 17 cycles after each record (D = 16, one cycle beyond the row's contract), a flush after drain and traffic after it
reset             Two resets in mid-traffic, an event and a record in the first accepting cycle
credits           Credits returned at random delays within the row's contract, in bursts, and now and then held for 40 to 100 cycles beyond it (the model's table peaks at 19 of 32 entries), at the row head and at an ordinary instance
credits_contract  Every credit back within 16 cycles of its record while groups of west records drain the slice's credits at least 40 times, and the table within a stated 16 entries, one under the bound above, at an ordinary instance
================  ==================================================================================

The files are ``$readmemh`` text, one hexadecimal value a line, with the number of following lines on the first line (8 digits). Cycle 0 is the first accepting cycle after the bench's own initial reset.

=================  =======  =========================================================================
File               Digits   Line
=================  =======  =========================================================================
``setup.hex``      2, 4     ``inst_id``, then the east credit delay D (a credit returns D + 1 cycles after the record's cycle, so 0 means the next cycle), or FFFF when ``credits.hex`` gives it, then optionally the most cycles from a record to its credit, the fewest credit drains and the table bound, each 0 when not asked
``credits.hex``    4        D of each record sent east since the last reset, in order. The east end returns one credit a cycle, oldest first
``events.hex``     11       One line a cycle: [40] ``rst_n`` low, [39] valid, [38] cfg, [37] end, [36] start, [35:16] tag, [15:0] level
``west.hex``       24       [95:64] earliest cycle, [63:0] record
``expected.hex``   17       [67:64] segment, [63:0] record
=================  =======  =========================================================================

A record is {tag[19:0], score[15:0], strand, pos[26:0]}. The west model offers its records in order, each no earlier than its cycle and only while it holds a credit. A reset in ``events.hex`` resets both link models, and the west model drops records that it has not offered and whose cycle falls before the reset ends. Expected records carry the number of resets before them. Records seen in a segment that ends in a reset must be a prefix of that segment's list, and the last segment must match completely.
