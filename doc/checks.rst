The project's own checks
========================

Sign-off judges function, logic, timing, layout and the decks. The checks below cover what it does not measure, and each was run once on a deliberately bad input, in a scratch copy, to see it fail. Twenty-six bad inputs are kept in ``tests/faults/`` (marked in the table). Sign-off's ``faults`` check plants twenty-one of them on every whole run of the 900 MHz grade and requires the check to pass without the fault and fail with it. The 1 GHz grade's configuration plants the thirteen that damage a built file again on the grade's own layout (those that patch the RTL or the bench are the same for both grades and stand in the 900 MHz configuration); its utilization fault grows the die by four steps (53.80%), since three steps leave the grade, with 238 um2 more cells, at 54.33% (run 19). The SPEF fault needs a finished sign-off report, so it was planted by hand. The metal-only change flow starts from release 1.2's final layouts, so its checks and their four kept faults ran at commit bfd730c (release 1.3): the start and spare faults under sign-off (run 18), the two change scripts that need a change's whole flow by hand. The others were run by hand once and are not kept.

=============================================  ============================================  ====================================================================
Check                                          Holds                                         Seen to fail on
=============================================  ============================================  ====================================================================
Bench (``tb/``)                                event latency of exactly three cycles,        a stand-in with a four-cycle event path, one flipped event bit, one
                                               every record, credits, reset rules            flipped score bit, a send without credit, an extra credit pulse,
                                                                                             event outputs left on in reset, and the first accepting cycle ignored;
                                                                                             an east end that returns one credit too many (credits run, kept), a
                                                                                             tag search that ORs every entry with the record's tag (merge run, kept),
                                                                                             a pair evaluator that counts a pair at equal positions (chain run, kept)
Unit simulation (``make unit-log2``)           ``log2_gap`` equal to the model's log term    the threshold of coarse code 6 one bit too high (kept)
                                               over all 65,536 gaps
Mutant proof (``make proof-window-reset``)     the chainer without its window reset equals   the inverted window reset (``make proof-window-reset-bad``, a real
                                               the RTL from the reset state                  trace at step 2)
Mutant proof's groups together                 every group from reset for 15 cycles, none    group g8 made false, ``window_valid[8]`` bounded one place short
(``make proof-window-reset-joint``)            assumed                                       (``make proof-window-reset-joint-bad``, a real trace at step 10)
Merge table assertion (``rtl/merge_unit.sv``)  the table never fills in any bench run          a table that reports itself full at two entries (kept)
Credit contract and drains (bench)             no credit later than a case's stated delay,   a credit 17 cycles after its record (credits_contract run, kept), a
                                               at least the case's stated number of drains   drain minimum of 256 against 59 drains
Table checker (``tb/merge_table_bound.sv``)    the RTL's table within a case's stated        a stated bound of 8 under a peak of 10 (kept; seen to fail in Verilator
                                               bound, in the project's own RTL runs          and the four-state simulator), and the bench built without the checker,
                                                                                             which the make verdict fails for want of a peak
Case generator (``model/make_cases.py``)       every listed case really occurs, and the      a west record sent 5 cycles after its read closed; for credits_contract,
                                               credits_contract case within its limits       delays up to 16, delays that never reach 16 cycles, a table bound of
                                                                                             8, a minimum of 100 drains and a lag limit of 50 cycles; a model that
                                                                                             pairs at dy = 0 (the chain case's equal-position read)
Model tests (``model/test_model.py``)          fixed-point rules, hash, queue and sorter     the review example's expected score changed from 257 to 256; a model
                                                                                             that pairs at dy = 0 (two tests fail)
Flow through placement                         no unmatched SDC query, no unconstrained      an SDC with ``ev_outt_*``, an SDC without the output delays of
                                               endpoint, legal RAMs, connected supplies      ``ev_out_*``, RAM channels of -6 um, a grid without the RAM straps
Floorplan check (``make check-floorplan``)     outline within the die area goal,             ``ev_out_level[3]`` moved by 96 nm (kept), one SI pin disconnected, a
                                               utilization, SLVT share, RAMs, mirror pins,   utilization band of 55 to 60%, an SLVT limit of 4%, the run 6 outline
                                               layers, eight balanced chains, spare cells    (30,485 um2, 53.4%, no spares), an outline two 2.16 um steps taller
                                                                                             (kept: over the goal) and three steps taller (kept: 53.56% on the final
                                                                                             layout)
Equivalence (``make equiv``, ``equiv-final``)  placed and final netlists equal to the RTL    a netlist with one inverter swapped for a buffer (kept, placed netlist)
Clock report (``make clock-report``)           insertion 350 ps, skew 80 ps, port            the placed layout (no tree, kept), limits of 10 ps skew and 5 ps offset,
                                               registers within 30 ps of the mean, and       a tree in the regular Vt with hold buffers at the leaves (kept:
                                               every register behind an ``ev_*`` or          insertion 498.5 ps, skew 182.5 ps), and the register behind
                                               ``mg_*`` port within 10 um of its pin         ``ev_in_valid`` moved to the far corner of the die (kept: 243.1 um),
                                                                                             and release 1.0's layout (142.4 um)
Area report (``make area-report``)             every unit's registers within 30 um of the    release 1.0's layout (78.9 um, seven units over), the channel groups
                                               centre of a spare group                       removed (kept: ten units over)
GDS picture (``make gds-picture``)             no shape of the GDS or the abstract beyond    release 1.0's GDS (13,071 shapes and 39 abstract rectangles), an M1
                                               the outline, on any layer                     rail and an M5 strap end added beyond the south edge (kept)
Global route                                   no overflow before detailed routing           a layer adjustment of 0.93
Final DRC                                      no router violation                           an M5 stripe added as a short
Corner models (``make check-models``)          every arc within 10 ps or 3%                  one setup arc raised by 20 ps (kept), one output pin removed, no flat table
Hand-off SPEF (``make check-spef``)            the hand-off netlist and SPEF, timed flat,    20 fF more on the net into the worst setup endpoint (kept, planted by
                                               give sign-off's worst slacks within 1 ps      hand: 80 ps off at func SS)
Four-state X check (``make xcheck``)           no unknown control output after reset         an RTL copy without the reset of the merge unit's credit counter (kept)
Scan shift (``make scan-shift``)               a pattern through all eight chains            one SI rewired (kept), one clock gate's SE tied low (kept), one scan flop's clock tied low (kept), a wrong chain length,
                                                                                             and the enable_stage change with its spare flop's SE left tied low
                                                                                             (kept, by hand: 713 mismatches in chain 4)
Metal-only start (``make eco-start``)          the grade's final DEF is release 1.2's, by    the 900 MHz final DEF with one byte changed (kept)
                                               its sha256
Spare search (``make eco-change``)             a free spare of each kind within 30 um of     a change that asks for four AO22 beside the east credit counter,
                                               every pin that it connects                    where one lies within reach (kept)
Metal-only comparison (``eco_def.py``)         no cell added, removed, moved or resized, no  a changed layout with one cell moved by one site; one with the VIA12
                                               other net, pin or supply wire changed, new    onto the NOR2's output of the enable_stage change removed (the net
                                               wiring on M1 to M5 and V1 to V4 only, every   falls into two parts)
                                               changed net joined to all its pins
Change routing (``flow/eco_route.tcl``)        no overflow or DRC error, every changed net   the enable_stage change routed on M2 alone, and on M2 and M3 with one
                                               routed                                        detailed routing pass (both stop at global route)
Change equivalence (``make eco-equiv``)        the changed routed netlist equals the         the strand_sense change without its last connection (kept, by hand:
                                               changed RTL                                   the checker found no relation between the registers and gave no
                                                                                             answer after 27 minutes (exit 2), which fails the check)
=============================================  ============================================  ====================================================================

The four-state X check also found a real fault in the routed netlist of an earlier run: a scan chain ended on a register of an index bank that reloaded the bucket RAM's unknown output every cycle, so ``scan_out[0]`` was unknown after reset. The bank now loads that register only on a lookup.
