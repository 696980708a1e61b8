Runs
====

One line for each run that decided something, newest last. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the RAMs and the clock uncertainty; before the clock tree it is taken with ideal clocks and estimated wires. Each run has a short record beside this file.

====  ==========================  =================  ========  =======  =========  ========  ===========  ==============================
Run   Record                      Stage reached      WNS (ps)  TNS      Hold (ps)  Overflow  DRC count    Area
====  ==========================  =================  ========  =======  =========  ========  ===========  ==============================
1     ``01_window_depth.rst``     synthesis          n/a       n/a      n/a        n/a       n/a          51,528 cells, 14,641 um2
2     ``02_first_placement.rst``  detailed place     +13.9     0        +25.7      n/a       n/a          55,053 cells, 8,850 um2, 51.5%
====  ==========================  =================  ========  =======  =========  ========  ===========  ==============================

The synthesis area counts gatesyn's own area figure, which includes the eight RAMs. Placed areas count standard cells alone, and the percentage is sign-off's utilization (cells, taps and RAMs over the core).
