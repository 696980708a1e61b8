Mapper slice integration notes
==============================

The mapper slice is hardened flat as one macro, ``mapper_slice``, which the chip places 64 times in four rows of 16. Within a row, each instance takes the event stream and the merge link on its west edge and passes both on at its east edge, so neighbours abut across a routing channel and connect straight across it. This note is for the chip team. It lists the views we hand over, where they come from, and the rules that the chip must keep at the boundary. The ports and their behaviour are specified in the Mapper slice interface.

Views
-----

Every view is built from the final routed database by ``make handoff`` into ``build/mapper_slice/handoff/``. The abstract, the three timing models, the two SDC files and the pin order are also committed in ``views/`` (copied there by ``make views``), and every whole sign-off run holds those copies equal to the views it has just built. The netlist, the SPEF and the GDS are too large to commit and are rebuilt by ``make gds handoff``. Each committed view's first line says that it is generated and by which target.

=============================  ================================================================
File                           Contents
=============================  ================================================================
``mapper_slice.lef``           Abstract: outline, signal and supply pins, and obstructions
``mapper_slice_ss.lib``        Timing model at SS (0.63 V, 100 C)
``mapper_slice_tt.lib``        Timing model at TT
``mapper_slice_ff.lib``        Timing model at FF
``mapper_slice.v``             Routed netlist, without tap and filler cells
``mapper_slice.spef``          Extracted parasitics of the routed layout
``mapper_slice_func.sdc``      Functional mode constraints as signed off (900 MHz)
``mapper_slice_shift.sdc``     Scan shift constraints as signed off (100 MHz)
``pin_order.txt``              Every pin by edge, in order, with its position and layer
=============================  ================================================================

The GDS is ``build/mapper_slice/6_final.gds``. Its SRAMs are black boxes, because the kit's fakeram macros have no layout.

The SPEF is extracted from the final DEF by the open tool that sign-off runs, with the kit's rules and via resistances. The router's own extraction reads about 9% more capacitance and is not used here. ASAP7 has one set of extraction rules, so one SPEF serves all three corners. ``make check-spef`` shows that the hand-off netlist and SPEF give sign-off's figures: it times them flat in both modes at SS, TT and FF and compares the worst setup and hold slack with sign-off's report. On run 19 the SPEF held 62,297 nets and 68.14 pF, and all twelve figures agreed within 0.001 ps at both grades. The check runs after every ``make signoff``.

Shift mode needs care in a timer of the OpenSTA family. The kit's clock gate (``ICGx1``) has a ``when`` condition on its clock arcs, ``(ENA) + (!ENA * SE)``, and with ``scan_en`` held high by case analysis the timer passes no clock edge through the gate. The registers behind every gate then drop out of shift timing, and out of the mean arrival that the port budgets count from, which moved input paths by up to 7 ps on run 6. Sign-off and ``make check-spef`` read copies of the sequential Liberty without that condition, and the chip should do the same when it times shift flat.

The two SDC files are written back from the timer after the mode's constraints are read on the extracted layout. The port budgets in the source constraints count from the mean clock arrival at the registers, and the written files name the register that stands for that mean (``-reference_pin``), so they read in any timer that takes SDC.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads only its own corner, from the functional constraints with the input driving cells left out. A driving cell on ``clk`` would otherwise be counted into every arc, and the chip counts its own tree in front of the pin. The SRAMs have only a typical view, which serves every corner (SRAMs below), so every arc that passes through an SRAM is an estimate at SS and FF.

The models carry setup and hold of each input to ``clk``, the delay from ``clk`` to each output (early and late), the minimum period and pulse width, and the clock insertion at the pin (``min_clock_tree_path`` and ``max_clock_tree_path``) for balancing the chip's tree. Note the following when timing the chip with them:

* Clock uncertainty is not in the models. The chip adds its own.
* The clock-to-output delays are written without on-chip variation. The chip's own ``set_timing_derate -cell_delay`` (5% each way in our sign-off) applies to them, exactly as it does to the flat layout. Setup and hold already hold the slice's internal derates and are not derated again.
* Only functional mode is modelled. Scan shift at 100 MHz is timed flat, with the netlist, the SPEF and the shift constraints.

``make check-models`` holds each model to flat timing of the layout at its corner. The flat side is read by the open timer that sign-off uses, with the same SPEF and constraints, propagated clocks, and uncertainty and reconvergence credit taken out. The model side is the model placed in a one-instance wrapper and timed as the chip would time it. Every arc must agree within 10 ps or 3% of the flat figure, whichever is larger, and a port that is missing on either side fails the check. Each corner's table is kept in ``handoff/check/model_CORNER.txt``.

Size
----

The outline is 141.12 um wide and 211.68 um tall (29,872.3 um2), exactly 1.5 times as tall as wide, and the core fills it. The rows end 0.018 um short of the east edge, less than one site, and the rows on the north and south edges are left empty. The figures below are from ``make area-report`` on the final layout of run 19, in um2.

==================================  ========  =========
Kind                                Cells     Area
==================================  ========  =========
From synthesis (resized or not)     50,259    8,542.4
Spare cells                         432       54.6
Port buffers                        231       17.1
Setup and slew repair               4,292     291.8
Hold repair                         4,092     313.5
Clock tree                          681       109.4
Standard cells, all                 59,987    9,328.9
Taps                                4,652     135.7
SRAMs                               8         7,022.4
==================================  ========  =========

Standard cells, taps and SRAMs fill 55.2% of the core, and fill and decap cells take the rest of the rows. The specification's goal is a die of at most 30,148 um2, which is 54% of the cells, taps and SRAMs of the earlier run 4 layout. The Mapper slice design plan derives the outline (Size).

Spare cells
~~~~~~~~~~~

The slice holds 432 spare cells for a metal-only ECO, in 36 groups of 12: a tie-low cell, two INVx2, two BUFx2, two NAND2x1, two NOR2x1, an AO22x1 and two SDFHx1 scan flops, all in the regular Vt. Eighteen groups lie on a 3 by 6 grid over the east logic, six on a 3 by 2 grid over the middle band, and six on a 2 by 3 grid over each channel between the position RAMs north and south of the band (see the layout picture). The kit has no mux cell, so an AO22 with an inverter serves as one. Every register lies within 30 um (along x plus y) of the centre of a group, and ``make area-report`` gives the furthest for each unit. On run 19 it was 27.1 um (``u_merge_unit``), and 22.0 um for the configuration decoder, whose nearest group in release 1.0 had been 78.9 um away.

Each cell is named ``spare_gNN_KIND_INDEX`` and every input of group NN is tied to the net ``spare_gNN_low``, so an ECO script finds the cells with ``get_cells spare_g*`` and the nearest group from their locations. An ECO disconnects the inputs it needs from the tie net and connects them to the nets it changes. The cells are placed fixed and marked do-not-touch, so no repair step has moved them. The spare flops hang on the clock tree (11,524 registers in all, 72 of them spare), their D, SI and SE inputs are tied low, and they are not on any scan chain, so a flop that a change uses is added to a chain by the change script (Metal-only changes below).

Pins
----

All signal pins sit on three edges. The north edge has none.

=====  =====  ========================================================================
Edge   Layer  Pins
=====  =====  ========================================================================
West   M4     ``ev_in_*``, ``mg_in_*`` and ``mg_in_credit`` (106 pins)
East   M4     ``ev_out_*``, ``mg_out_*`` and ``mg_out_credit`` (106 pins)
South  M3     ``clk``, ``rst_n``, ``inst_id``, ``scan_en``, ``scan_in``, ``scan_out`` (25 pins)
=====  =====  ========================================================================

West and east pins are mirror pairs. Each west pin has its east partner at the same height and on the same layer, for example ``mg_in_tag[7]`` and ``mg_out_tag[7]``, or ``mg_in_credit`` and ``mg_out_credit``. Two abutting instances therefore connect with straight M4 wires. The pins lie in the middle band of the outline, on the M4 track pitch, with the merge link below the event stream. ``pin_order.txt`` gives one line for each height, west and east side by side, so a broken pair shows as two lines. On the release layout the side pins run from y = 88.236 um (``mg_in_valid``) to y = 123.516 um (``ev_in_cfg``) at a pitch of 0.336 um, and the south pins from x = 96.453 um (``scan_in[0]``) to x = 131.013 um (``scan_out[7]``), with ``clk`` at x = 110.853 um.

Power
-----

``VDD`` and ``VSS`` are the vertical M7 straps of the slice's grid, which run the full height of the outline. ``pin_order.txt`` lists their positions. The slice routes signals on M1 to M7 only, and the abstract obstructs M1 to M7 over the whole outline, so M8 and M9 are free for the chip's grid, which drops its vias onto the M7 straps.

Every shape of the GDS and of the abstract lies within the outline, on every layer. The M7 straps end exactly at the north and south edges, and the rows on those edges hold no cells, so slices can abut north to south. In release 1.0 grid metal on M3 to M5 ended up to 23 nm beyond those edges and the supply pins 9 nm beyond them. ``make gds-picture`` fails on any shape beyond the outline.

The slice's own static drop is held to 3% on each rail at sign-off, with 2 mW counted for each SRAM. The chip's grid drop adds to it, so the chip must budget for both.

Clock and reset
---------------

``clk`` is the only clock. Clock insertion inside the slice is at most 350 ps, with at most 80 ps of skew over every register and SRAM clock pin, at SS with extracted parasitics. These limits let one chip-level tree balance all 64 instances. The table gives the insertion that the chip's tree must balance, from run 19: sign-off's mean arrival at the registers, and the ``min_clock_tree_path`` and ``max_clock_tree_path`` of each model for a rising edge at the ``clk`` pin with a 20 ps transition.

======  ====================  ===================  ===================
Corner  Mean arrival (ps)     Model, earliest      Model, latest
======  ====================  ===================  ===================
SS      279.0                 259.1                295.1
TT      206.2                 193.7                222.4
FF      164.8                 155.3                180.1
======  ====================  ===================  ===================

The skew at SS is 24.4 ps (sign-off), and the port registers arrive within 11.7 ps of the mean arrival. Release 1.0 had 267.2 ps of mean arrival at SS, so the chip's tree must be balanced again for release 1.1.

``rst_n`` is synchronous and asserted low. It must be held low for at least two cycles, and the second cycle with ``rst_n`` high at the pin is the first in which the slice accepts an event or a record. The chip must reset a row as a whole, on one net released in one cycle, so that both ends of every merge link restart together with a credit counter of 4. Resetting one instance alone loses the records and credits held at its links.

``inst_id`` is strapped per instance and must stay constant while the slice is out of reset.

Port budgets
------------

The slice was closed against these external delays, in ps. Each counts from the mean clock arrival at the slice's registers, which the models place at the ``clk`` pin.

========================================  =========  ==========  ==================
Ports                                     Input      Output      Mode
========================================  =========  ==========  ==================
``ev_*``                                  500        500         functional
``mg_*``                                  722        722         functional
``rst_n``, ``inst_id``, ``scan_en``,      500        500         functional
``scan_in``, ``scan_out``
Every port                                4000       4000        scan shift
========================================  =========  ==========  ==================

The merge link crosses the channel unregistered, so the chip must keep the wire between two instances within what remains of 722 ps after the neighbour's clock-to-output delay. Every budget assumes a ``BUFx4_ASAP7_75t_R`` driver and 5 fF of load, and hold counts from zero. In release 1.0 the worst setup path of the slice started at ``mg_out_credit`` (36.4 ps at SS). From release 1.1 on the flow repairs setup to a margin, and on run 19 every path, the port paths included, has at least 61.9 ps at SS against its budget, so the link wires must still not use more of the budget than stated.

Port registers
~~~~~~~~~~~~~~

The registers behind the link pins sit beside them. The floorplan fixes every register that an ``ev_*`` or ``mg_*`` port reaches through logic in the free sites nearest its pin before placement (214 registers for 212 ports, three of them the east credit counter behind ``mg_out_credit``), and placement only legalizes and resizes them. ``make clock-report`` measures where they end up. For each signal port it finds every register that an input reaches through combinational cells, or that reaches an output, and gives the Manhattan distance from the pin's centre to the furthest one's D or SI pin (inputs) or output pin (outputs), and the delay inside the slice at SS on its own extraction. An input's delay counts from its input delay to the register pin, so the driving cell's delay into our load is included. An output's delay counts from the register's clock pin to the port, without the clock latency. The report fails when a link port's register lies more than 10 um from its pin. ``build/mapper_slice/reports/6_final_clock_ports.txt`` lists every port. The table is from the final layout of run 19.

=================  =====  ============================  ==============================  ===========
Ports              Pins   Furthest register (um)        Worst delay (ps)                Inside (ps)
=================  =====  ============================  ==============================  ===========
Event inputs       40     1.1 (``ev_in_level``)         202.0 (``ev_in_level[7]``)      581
Event outputs      40     0.8 (``ev_out_tag``)          181.1 (``ev_out_level[1]``)     581
Merge inputs       66     3.8 (``mg_out_credit``)       247.1 (``mg_out_credit``)       359
Merge outputs      66     1.6 (``mg_in_credit``)        169.2 (``mg_out_score[8]``)     359
``rst_n``          1      135.9                         215.0                           581
``inst_id``        6      161.1 (``inst_id[5]``)        317.5 (``inst_id[5]``)          581
``scan_in``        8      118.1                         210.9 (``scan_in[0]``)          581
``scan_out``       8      136.1                         285.9 (``scan_out[2]``)         581
``scan_en``        1      267.5 (every flop)            not timed                       581
=================  =====  ============================  ==============================  ===========

The merge inputs are the ``mg_in_*`` inputs and ``mg_out_credit``, and the merge outputs are the ``mg_out_*`` outputs and ``mg_in_credit``. The last column is the plan's budget inside the slice (1111 ps less the external delay and 30 ps of uncertainty). ``scan_en`` reaches every flop and 136 clock gates, and it is held at 0 in functional mode, so it has no timed path. ``clk`` and the supplies are not measured here. The south ports are listed only, because their registers sit with the logic they serve.

An input register at its pin still needs 170 to 247 ps at SS. Hold counts from an external delay of zero at the mean clock arrival, which the early derate moves ahead of the register's late arrival, so hold repair puts delay on every input (three or four hold buffers behind each ``ev_in_*`` and ``mg_in_*`` pin, after the port buffer and the reset AND gate). The outputs now leave in at most 181.1 ps, against 311.0 ps in release 1.0, where the registers lay up to 142.4 um from their pins.

The merge budget rests on these delays. The 722 ps outside leaves 359 ps inside the slice at each end of the link, and the chip's wire between two instances gets what lies between. Each slice must therefore keep every merge input's delay plus its register's setup time, and every merge output's delay, within 359 ps, and its port registers' clock within 30 ps of the mean arrival that the budgets count from. The input delay counts from the late clock arrival at the register that stands for the mean, and a port register captures on its early arrival. Under the 5% derate these lie about 50 ps apart, which also comes out of the 359 ps.

Hold margin
~~~~~~~~~~~

Inside the slice the worst hold slack is 12.4 ps, at FF in both modes, on a scan connection between two flops of the chainer's score store (``store[195]`` into ``store[162]``). Flat timing at the chip sees the slice's tree with the chip's clock transition and derates, and hold inside a block can come out a few ps worse there than alone. The 12.4 ps is the margin that the slice leaves for that (9.1 ps in release 1.0). At the ports, the models carry each input's hold requirement, and the closest model arc agrees with flat timing within 4.7 ps at SS, 3.2 at TT and 2.6 at FF.

Link contract
-------------

The east end of each row must return every credit on ``mg_out_credit`` of its last instance within 16 cycles of the record that used it. While this holds, no merge table in the row can fill, as the Mapper slice design plan derives under Merge table bound. The row head is set by configuration, and it ignores ``mg_in_valid`` and returns no credits, so the ``mg_in_*`` inputs of the first instance in each row can be tied low.

Scan
----

There are eight chains between ``scan_in`` and ``scan_out``, stitched by placement and balanced within one flop. ``scan_en`` selects shift and also forces every clock gate open. ASAP7's scan flop inverts along the chain, so the chip's test patterns must follow the inversion that the netlist shows. In functional mode ``scan_en`` must be held low.

SRAMs
-----

The eight SRAMs are the kit's example macros (``fakeram_256x128`` for the position RAMs and ``fakeram7_256x32`` for the bucket RAMs). They have a typical Liberty view only, a LEF abstract and no layout. Every figure that passes through them is therefore an estimate. The constraints of both modes and both grades derate their cell delays, such as the clock-to-output of 218 ps typical, by 10% each way (``set_timing_derate -cell_delay``). Their setup and hold checks are not derated and are timed at the typical view's values in every corner. Their power is only what the view states, and the IR drop counts 2 mW for each. In the GDS they are black boxes, and the DRC and the layout-against-netlist check take them as their LEF pins. The chip must replace them with real memories of the same pins and size, and time the RAM paths again with the real views.

Speed grade at 1 GHz
--------------------

The slice comes in two speed grades, 900 MHz (release 1.1) and 1 GHz, hardened from the same RTL. A chip uses one grade in all its sites: a row runs on one clock, and the chip's tree is balanced to one insertion delay, which differs between the grades. Both grades hand off a macro named ``mapper_slice`` with the same ports, so a chip changes grade by its view set, with no change to its netlist. The grade's views lie in ``views/1ghz/`` (built into ``build/mapper_slice_1ghz/handoff/`` by ``make handoff GRADE=1ghz``), and the first line of each names the grade; the netlist, SPEF and GDS of the grade are rebuilt by ``make gds handoff GRADE=1ghz`` and not committed, as for the 900 MHz grade.

What stays the same: the outline (141.12 x 211.68 um), every signal pin with its layer and position, the pin order, the M7 supply pins, the RAM placement, the 36 spare groups and their cells, and the link port registers at their pins. The grade's abstract and pin order equal the 900 MHz ones but for their first line, and sign-off's frozen check holds both grades to release 1.0's pins, pin order and outline with 0 changes.

What differs:

==================================  =========================  =========================
Item                                900 MHz                    1 GHz
==================================  =========================  =========================
Views                               ``views/``                 ``views/1ghz/``
Functional clock                    1.111 ns                   1.000 ns
``ev_*`` outside, in and out        500 ps                     650 ps
``mg_*`` outside, in and out        722 ps                     650 ps
Other pins outside (functional)     500 ps                     450 ps
Inside the slice, each link end     581 (event), 359 (merge)   320 ps on both links
Left for the channel and skew       see Port budgets           330 ps on both links
Clock insertion, mean (SS)          279.0 ps                   274.1 ps
Clock insertion, mean (TT, FF)      206.2, 164.8 ps            203.4, 163.4 ps
Power on the workload (TT)          46.3 mW                    51.6 mW
Leakage (TT)                        1.11 mW (2.4%)             1.16 mW (2.3%)
SLVT share                          8.4%                       14.2%
==================================  =========================  =========================

The insertion figures are sign-off's mean arrival at the registers (run 19). The grade's models give the insertion from the ``clk`` pin, without the port's driving cell, at their own corner in their first line: at SS 266.9 ps mean over all 11,532 clock pins (255.8 to 281.8), at TT 198.8 ps, at FF 160.2 ps (151.1 to 174.6). A chip that moves from one grade to the other balances its tree again to the new figures.

Both links cross the channel unregistered. At 1 GHz both the event and the merge port keep 650 ps outside, so each slice keeps 320 ps inside at each end, and the chip gets 1000 - 2 x 320 - 30 = 330 ps for the wire between two slices and its own skew between them, on the event link and the merge link alike. The grade's port paths take at most 208.2 ps inside (``mg_in_valid``; ``mg_out_credit`` 199.8 ps, clock report of run 19), and sign-off's port budgets hold every one of them to 320 ps. At 900 MHz the event port's 500 ps each way leaves 581 ps inside at each end, which does not add up across the channel (581 + 581 + 30 > 1111); the 900 MHz slice's own event paths take at most 202.0 ps, but only the 500 ps budget was signed off for it.

The grade draws more power: the clock is 11% faster and SLVT takes 14.2% of cells against 8.4%. For static drop each SRAM counts 2.22 mW at 1 GHz against 2 mW, and the grade's drop is 0.71% (4.9 mV) against 0.63%.

Metal-only changes
------------------

A functional fix after the base layers are made is built from the spare cells with new metal and via masks only. The block owner makes it with ``make eco-metal ECO=NAME`` (``GRADE=1ghz`` for the 1 GHz grade) from a folder ``eco/NAME/`` that holds the RTL patch, the model and case patch, the gate-level change script and its sign-off configuration, and ``make eco-signoff ECO=NAME`` signs it off. The Mapper slice design plan (Metal-only changes) gives the flow step by step. The flow starts only from a final layout that matches its sha256, and fails if any cell is added, removed, moved or resized, or if any net outside the change differs. The flow and its two trial changes start from release 1.2's layouts and run at commit bfd730c (tag ``v1.3``). A change on release 1.4 needs the start hashes (``eco/start.sha256``, ``eco/start_1ghz.sha256``) and the plan's slack table renewed for its layouts first, which has not been done.

What the chip receives from a change:

- new masks for the layers on which the change adds or cuts wire: M1 to M5 and V1 to V4 at most for new wires (M1 only for the pads of vias onto pins), and M6 and M7 as well when a net that gains a pin had wire above M5, since the router then draws that net again. The change's record names them.
- a new GDS, netlist and Liberty. The abstract and pin order stay equal to the release's, so the chip's floorplan and routing are untouched.
- the change's sign-off report and record, and the spares it used, which enter the grade's ledger (``eco/ledger.txt`` or ``eco/ledger_1ghz.txt``) when the change is released.

Limits of what a change can do:

- Kinds and counts: each of the 36 groups holds one tie-low cell, two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one AO22x1 and two SDFHx1, so the slice has 72 spare flops and 36 AO22 in all, fewer the spares that released changes took.
- Reach: a spare must lie within 30 um (x plus y) of every pin that it connects. Groups stand 19 to 35 um apart, so a gate usually has one or two spares of its kind within reach.
- No new pin, and no change to the outline, the pin order or the supply grid.
- A spare flop has no reset and only a QN output, so a register with a reset takes a NOR2 as well, and a load enable takes an AO22. It joins a shortest scan chain, so the chains stay within one flop of each other.
- Slack: a change in a unit may spend the unit's setup slack at SS less 10 ps, and every path that it reroutes must keep 10 ps of hold at FF. The plan's slack table gives the figures by unit at each grade on release 1.2's layouts.

Two trial changes went through the flow on release 1.2's 900 MHz layout (runs 16 and 17). They are not for the chip, and no spare is in either ledger.

Rebuilding
----------

``make handoff`` writes every view from the final database, and ``make check-models`` then times each model against the layout. Both take the final database from ``build/mapper_slice/6_final``; set ``HANDOFF_FROM`` to the path without its extension to build from another one, such as an ECO's. ``make views`` then copies the committed views into ``views/``.
