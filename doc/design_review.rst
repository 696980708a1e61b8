Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. A second review looked at the sorting, strand, window and merge rules, and writing the model turned up three more gaps. Every finding below is settled in the interface specification or the design plan and in the model, and the last column names the bench run or check that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - f(i-2) is registered at T-2 and then goes through its pair term and a 15-input max tree at T-1: about 1,750 ps against about 1,000 ps at the slow corner.
     - high
     - Older candidates are compared pairwise a cycle earlier, f(i-2) is compared with each and a one-hot select picks the best. Every fresh score meets one add, compare and select a cycle.
     - Placed timing on the score paths; window run (best predecessor at 1, 2, 3 and ``WINDOW_DEPTH``)
   * - With three pair-term stages the 16-entry window has shifted three times, so f(i-14) to f(i-16) are gone. Read B's anchor (9, 5004) pairs with read A's (6, 5000).
     - high
     - The score store shifts only when an anchor's score is final, and a count of the anchors still in the score stages picks each older score, so none is lost. The start marker empties the window, so pairs count only within one read.
     - window run (``WINDOW_DEPTH`` and ``WINDOW_DEPTH`` + 1, back-to-back reads)
   * - w 15.0, coef 0.25, f(j) 40.0, dx 10, dy 70: the pair term 10 - 17.95 is clamped to 0, so f(i) is 40.0.
     - high
     - The pair term is signed and only f(j) plus the pair term saturates. With the fixed-point rules f(i) is 257/8 = 32.125.
     - chain run; ``test_review_example``
   * - A broadcast write of w just after read A ends reaches the chainer while A's anchors are still queued, so instances score A differently. Disabling in mid-read is undefined.
     - high
     - The packer copies the parameters and the enable bit at the start event, and the start marker carries them.
     - params run
   * - Eight one-event reads fill an 8-entry table, and R9's untagged result lands in R10's entry. Skips at neighbours reorder records.
     - high
     - Reads under six events are never mapped. Entries are reserved at the closing event and results return with their index. The table has 32 entries and a flush packet.
     - reads run (five and six events); an assertion in the merge unit stops any run in which the table fills; rowhead run
   * - A lone reset loses buffered records and credits, and the neighbour's counter overruns. An event in the first cycle with ``rst_n`` high was lost.
     - high
     - Rows reset as a whole. The minimum reset is two cycles and the first accepting cycle is the second with ``rst_n`` high.
     - reset run
   * - Gate simulation starts the RAMs at all ones, so an unwritten bucket reads count 7 and a read without anchors scores w.
     - medium
     - All 1,024 bucket entries are written before enabling.
     - Every run; gate simulations from all ones and from random values
   * - West port registers arrive 63 ps after the mean, outside sign-off's bar for port registers, and the offset comes out of the 359 ps merge budget.
     - medium
     - Port registers on both edges arrive within 30 ps of the mean, balanced as a group.
     - Sign-off clock check; latency and skew script on the routed layout

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Sorting by exact diagonal puts an anchor with dx > dy ahead of its predecessor, so no such pair ever chains.
     - high
     - The sorter keys on the diagonal group of 256, and inside a group anchors leave by query index.
     - chain run (dx > dy and dx < dy in one group, a pair split across groups); ``test_sorter_groups_diagonals``
   * - A read on the reverse strand sees falling positions and never chains.
     - medium
     - Positions on strand 1 count along the reverse strand, so they rise with the query index.
     - chain run (reverse-strand read)
   * - After 16 mapped reads the 4-bit read order repeats, and window entries of an old read match a new one.
     - high
     - The start marker empties the window.
     - window run (a full wrap of the read order)
   * - The 16-entry table bound counted the queue, sorter and chainer but not the lag of records along the row.
     - high
     - Records take at least three cycles an instance like events, so the lag does not grow along the row. The table has 32 entries, derived in the plan.
     - An assertion in the merge unit stops any bench run in which the table fills; rowhead run (each credit returned 17 cycles after its record)
   * - A flush cannot tell a lost record from one still on its way.
     - medium
     - A merge frees the matching entry and every older one, and a flush is legal only after the traffic has drained.
     - merge run (missing west record); rowhead run (flush after drain)

Found while writing the model
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A row head that is disabled in mid-read holds the result of a read it mapped. Nothing said whether the enable bit also stops the merge unit, so the row could lose that record.
     - medium
     - The enable bit only decides which reads are mapped. The merge unit and the link run whatever its value.
     - params run
   * - The row head bit written while records sit in the west buffer leaves them neither sent nor credited.
     - low
     - The row head bit is changed only while the table is empty and no record is in flight.
     - rowhead run (mode changes after drain)
   * - A configuration word in the last cycles before reset may or may not complete its RAM write, depending on where reset meets the pipeline.
     - low
     - The outcome is left open, and the bench keeps configuration words out of the eight cycles before a reset.
     - reset run (asserted by the case generator)

Review of the signed-off block
------------------------------

A review of what had landed at run 6 listed seven findings. Each names the test or check that was run for it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - The clock report's insertion limit had never been seen to fail.
     - medium
     - A planted fault builds the tree slower in place (every clock buffer in the regular Vt, each BUFx4 as HB4xp67, which keeps the pin access). The report then fails at 498.5 ps against 350. The regular Vt alone reached only 349.2 ps on the run 7 layout, so sign-off's faults check failed on that first version.
     - Fault ``clock_tree_slow``, planted by sign-off on every whole run
   * - Two control mutants survived sign-off's draw.
     - medium
     - The seed packer mutant that holds its parameter copy's clock gate open copies the parameters at the first seed instead of the start event. The params run now writes a weight between a read's start event and its first seed and catches it. The chainer mutant that loses the window's reset (``rtl/chainer.sv``, line 107) cannot be told apart from the design after reset, because a window entry is read only where ``window_valid``, which keeps its reset, marks it as written since. A proof by k-induction of the mutated chainer against the RTL from the reset state shows it for every input sequence, and the same proof fails on the inverted reset. The mutant stays a survivor in sign-off's draw, which the bars allow.
     - params run; ``make proof-window-reset`` (in CI), Surviving mutant: the lost window reset
   * - The east end of the bench returned every credit at one fixed delay.
     - medium
     - The credits run returns credits at random delays of 1 to 16 cycles, in bursts of three to five, and now and then holds one for 40 to 100 cycles, so that the east end holds all four (the longest hold is 89 cycles). The merge table assertion is active in every run.
     - credits run; fault ``east_extra_credit``
   * - The score's bit-exactness rests on the log term, which had not been checked over all 65,536 gaps.
     - high
     - A unit simulation compares ``log2_gap`` with the model's log term over every gap. It passed on the frozen RTL, so the RTL did not change. It takes under a second and runs in CI.
     - ``make unit-log2``; fault ``log2_fine_bit``
   * - A make target carried the simulator's name outside the tools folder.
     - low
     - The target is ``make bench-four-state``, defined in the tools' make include.
     - README and testbench README
   * - In the README picture the routing hid the placed cells and the bucket RAMs.
     - low
     - ``make doc-pictures`` draws the final DEF without routing: RAMs with their instance names, cells by unit, the spare cells and every signal pin with its bus name. The routed picture is kept beside it.
     - ``doc/layout.png``, ``doc/layout_routed.png``
   * - The integration notes said that the hand-off SPEF equals sign-off's extraction, which had not been shown.
     - medium
     - ``make check-spef`` times the hand-off netlist and SPEF flat in both modes at SS, TT and FF and compares the worst setup and hold slack with sign-off's report. On run 7 all 12 figures agreed within 0.001 ps. A SPEF with 20 fF more on the worst setup endpoint's net fails it by 80 ps.
     - ``make check-spef`` after every ``make signoff``; the SPEF fault (planted by hand, since it needs a finished sign-off report)

Review of the 1 GHz speed grade plan
------------------------------------

The plan's section on the 1 GHz grade and the grade's limits were reviewed against the requirements for faults across the design in operation, at mode changes and against the budgets, with the figures of release 1.1. Four findings were fixed in the plan and the limits; one was kept as it was, with its reason.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``ev_out`` of one slice feeds ``ev_in`` of the next with no register between. With 450 ps outside at 1 GHz each slice may use 520 ps inside, and two slices at their limits need 520 + 520 + 30 = 1070 ps plus the wire against 1000 ps (at 900 MHz, 581 + 581 + 30 > 1111 as well). Each slice signs off while the row fails.
     - medium
     - The grade's event port keeps 65% of the period outside, as the merge link does, leaving 320 ps inside at each end and 330 ps for the wire and the chip's skew on both links (Mapper slice design plan, Speed grade at 1 GHz; Mapper slice integration notes, Speed grade at 1 GHz).
     - Sign-off's port budgets on the grade (``constraints/1ghz/func.sdc`` against the grade's limits), in the grade's release run
   * - The plan let a chip place either grade in any site, while the chip's tree is balanced to one insertion delay: a 1 GHz slice beside a 900 MHz one stands tens of ps apart at FF, and the unregistered links keep only 0 ps of minimum delay and 8 ps of hold uncertainty at each end. Both grades also hand off a macro named ``mapper_slice``.
     - high
     - A chip uses one grade in all its sites and balances its tree to that grade's insertion delay, which the grade's Liberty gives at SS, TT and FF in its header and the integration notes give too. Both grades keep the macro name, so a chip changes grade by its view set; the grade's views lie in ``views/1ghz/`` and name the grade in their headers.
     - The grade's clock report and models (``make GRADE=1ghz clock-report handoff``); Mapper slice integration notes, Speed grade at 1 GHz
   * - A die area goal of at most 30,148 um2 passes a die of 142.2 x 211.68 um, which moves every east pin by 1.08 um and breaks the straight connection across the channel.
     - medium
     - The grade's limits hold the die area between 29,872 and 29,873 um2, and its configuration keeps sign-off's frozen check (pins, pin order, outline) against release 1.0's start. The floorplan keeps the outline by the grade's ``die_size`` setting, whatever area synthesis gives.
     - Sign-off's goals and frozen checks in the grade's release run; the floorplan check reads the goal's both bounds
   * - An RTL change for the grade, serving both grades, rebuilds a new 900 MHz netlist and layout from the same checkout, while the README still calls it release 1.1.
     - medium-high
     - Such a change makes a new 900 MHz release too: signed off again, checked by the frozen check against release 1.1's final layout, record and views renewed, and a release note of what the chip updates. Without one, the 900 MHz final DEF stays byte-equal to release 1.1's.
     - The 900 MHz sign-off and record in the release run of 1.2, and the final DEF's sha256 against release 1.1's
   * - A locked pending list of ``*`` lets any failing item stand as open, so a bench failure after an RTL change could land as SIGNOFF OPEN.
     - medium
     - Kept as it is: the locked list must allow a target that three well-founded attempts have missed to stand open with its best figure. The release bar (``--release``, nothing open) and the locked testbench passing unchanged still hold, and no row stands in the pending list of either grade.
     - ``signoff run --release`` on both grades in the release run of 1.2

Review of the metal-only change plan
------------------------------------

The plan's section on metal-only changes was reviewed against the requirements and the released flow for faults in operation, at limits and mode changes, and against the budgets. All five findings changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The locked limits hold a goal on ``bench_events_per_kcycle``, which only the bench gives, and an included limits file cannot be overridden, so a trial's sign-off without the bench fails its goals or ends partial. The gate simulation would also run the locked bench on the changed netlist against cases from the unchanged model, and power and drop take their activity from the bench's workload.
     - high
     - Each change carries a model and case patch beside its RTL patch. The flow applies both to a copy of the project, regenerates the cases from the changed model and leaves the testbench files as locked, and the whole sign-off runs there under the change's own name with ``--record``.
     - Each trial's sign-off (runs 16 and 17), and the released RTL failing each trial's regenerated cases
   * - A rebuild with another thread count or tool version places and routes differently. The frozen check passes against that rebuild, the abstract and Liberty still match, and the change's masks fit no base layers that were made.
     - high
     - The sha256 of each grade's release 1.2 final DEF is committed (``eco/start.sha256``, ``eco/start_1ghz.sha256``), and the flow stops when the start differs.
     - A start DEF with one byte changed stops the flow (The project's own checks)
   * - ``flow/eco.tcl`` repairs hold to 12 ps, while the released layout has 12.7 ps at FF, so a rerouted hold path that loses a picosecond gets a new buffer and the frozen check fails on an added cell. The stage also removes and re-places fill, runs repair and detailed placement, destroys the whole wire of every touched net (M7 wires over the RAMs included), and stops at the first connection to a do-not-touch spare.
     - high
     - A separate metal-only flow (``flow/eco_change.tcl``, ``flow/eco_route.tcl``) with no repair, fill or placement command. Every other net is held as special wiring while the changed nets, cut back to the wires that still lead to their pins, are completed on M2 to M5. Do-not-touch is lifted only on the spares and tie nets that a change uses, and cells added, removed, moved and resized are checked to be zero before sign-off (``scripts/eco_def.py compare``).
     - Sign-off's frozen check (base layers and the unchanged layers) on each trial, runs 16 and 17
   * - Once the first trial's spares are in a committed ledger, a rebuild of that trial finds its own spares taken. Each group has one AO22 and the next group lies beyond the 30 um reach, so the trial stops or builds a layout that differs from its record. Both grades place spares with the same names.
     - medium
     - One ledger per grade, of released changes in release order. A change reads only that ledger, and trial and planted changes never enter it, so both ledgers are empty at release 1.3.
     - Both trials rebuilt from a clean checkout in the release run (run 18)
   * - The 11,452 chained flops give chains 0 to 3 1,432 flops and chains 4 to 7 1,431, and the west lies in the stripes of chains 0 to 3, so a spare flop joined to its nearest chain makes 1,433 against 1,431 and the scan shift simulation fails its balance. The spare's scan enable is also still tied low.
     - medium
     - A used spare flop goes in front of the nearest flop of a shortest chain, and its SE joins the nearest ``scan_en`` net of true polarity. In the west that costs a long scan wire (51 um in the enable_stage trial), which the trial's record reports.
     - The scan shift simulation on the enable_stage trial's netlist, and the same change with its scan enable left tied (The project's own checks)

Also noted, without a change to the plan: a spare flop has a QN output only and no reset, so it takes a group's NOR2 for its reset (Mapper slice design plan, Metal-only changes); at 1 GHz the merge unit and chainer keep 60 to 72 ps, which one RVT spare and 60 um of wire can use up (the plan's slack table); sign-off's DRC samples windows, so each trial's DRC was run with further seeds; a missed scan connection passes the equivalence check and only the scan shift simulation catches it; every change of a grade shares one start.

