Mapper slice release 1.4
========================

Release 1.4 changes the merge unit's tag search, so both grades have new layouts and new views. A west record meets the newest table entry with its tag, counting from the oldest pointer. That entry alone gives the record its local result and decides whether the record waits, and the merge frees that entry and every older one. Two entries hold one tag only after the link contract was broken upstream (a read whose west record never came) and the tag returned with a later read before a newer merge or a flush freed the stale entry. Inside the link contract the slice behaves exactly as release 1.3. The release commit is 79ab1a3, tagged ``v1.4``. The ports, pins, outline, pin order and power grid are unchanged.

What changed
------------

=========================================  ================================================================================
Change                                     Effect
=========================================  ================================================================================
Merge unit tag search                      The newest entry with the record's tag gives the index, the result and the
                                           filled and filling bits, so the freed span and the oldest pointer follow the
                                           record's own entry (Mapper slice interface, Merge link, Ordinary instance).
Reference model and merge case             The model takes the newest entry. The merge run ends with five pairs of reads
                                           that share a tag, covering a mixed result, a skipped wait, entries of later
                                           reads freed and the wrap of the ring. Sign-off plants the former search as a
                                           fault and sees the merge run fail.
Layouts of both grades                     Laid out again with the unchanged flow, constraints and settings (run 19).
Views of both grades                       New Liberty models at SS, TT and FF and new SDC files, rebuilt from the new
                                           layouts. The SDC files name another register for the mean clock arrival
                                           (``-reference_pin``). The abstract and the pin order are unchanged.
Interface specification                    States the merge rule for a returning tag and the link's cycles: when a credit
                                           can carry a record, when ``mg_in_credit`` rises, when a waiting record leaves,
                                           when freed entries can be reserved again, the row head bit's first cycle, the
                                           reads around a flush and the events around a reset.
Design plan                                The merge table bound is 17 entries (mapped reads close at least five cycles
                                           apart, never twice in a row), with 15 of 32 to spare.
Integration notes                          The RAMs' 10% derate applies to their delays, and their setup and hold checks
                                           are timed at the typical view's values. The layout figures are run 19's.
Metal-only change flow                     Outside ``make signoff`` and CI. It starts from release 1.2's layouts and runs
                                           at commit bfd730c (tag ``v1.3``).
=========================================  ================================================================================

What the chip must do
---------------------

Take the new views of its grade (``views/`` or ``views/1ghz/``) and the new GDS, netlist and SPEF from ``make gds handoff``. The abstract and pin order equal release 1.3's, so the chip's floorplan and routing are untouched, but its timing must be run again with the new models. The clock insertion delay at SS is 279.0 ps mean at 900 MHz (277.7 in release 1.3) and 274.1 ps at 1 GHz (283.8), so the chip's tree must be balanced again. The worst setup path at both grades starts at ``mg_out_credit``, within the link's port budget.

Results of both grades
----------------------

=============================  =================  =================
Figure (sign-off, run 19)      900 MHz            1 GHz
=============================  =================  =================
Worst setup slack (SS)         +61.9 ps           +54.3 ps
Worst setup slack (TT, FF)     +151.4, +198.1     +132.0, +173.9
Worst hold slack (FF, SS)      +12.4, +31.1 ps    +12.8, +30.9 ps
Synthesized cells              50,944             51,944
Placed cells                   59,987             62,551
Standard-cell area             9,328.9 um2        9,567.1 um2
Utilization                    55.2%              56.0%
Clock insertion, mean (SS)     279.0 ps           274.1 ps
Clock skew (SS)                24.4 ps            26.0 ps
Static IR drop                 0.63%              0.71%
Power on the workload (TT)     46.3 mW            51.6 mW
=============================  =================  =================

The release run (run 20) cloned the release commit into an empty folder and ran ``make signoff SIGNOFF_ARGS=--release`` and ``make signoff GRADE=1ghz SIGNOFF_ARGS=--release``: both SIGNOFF PASS with ``--release`` and nothing open, every figure equal to run 19's, final DEFs byte-equal, 20 of 20 and 13 of 13 planted faults caught, and all ten own checks passed on each grade.

Estimates
---------

As in earlier releases, the SRAMs have a typical view only. Their delays take a 10% derate each way, and their setup and hold checks are timed at the typical view's values without one, so every figure that passes through them is an estimate.

Open items and weaknesses
-------------------------

Nothing is on either grade's pending list, and no limit was found to misstate the requirements. The metal-only change flow has not been moved onto the new layouts: its start hashes and the plan's slack table are release 1.2's, so a change on release 1.4 needs them renewed first. The bench checks records by content and order and not by their leaving cycle, and the merge case checks the freed span at two pairs of entries and across the wrap. The README (Status) lists every weakness.
