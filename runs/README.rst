Runs
====

One line for each run that decided something, newest last; from run 12 on, runs marked 1 GHz are of the 1 GHz grade, timed against its 1000 ps clock. Runs 16 and 17 are trial metal-only changes on release 1.2's 900 MHz layout, signed off under their own configurations. Run 19 lays out both grades again after the merge unit's tag search was mended. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the RAMs and the clock uncertainty; before the clock tree it is taken with ideal clocks and estimated wires. Each run has a short record beside this file. From run 3 on the figures are sign-off's, with extracted parasitics, over both modes and the SS, TT and FF corners, and the DRC count is the markers beyond those of a stock block. ``signoff.csv`` is written by sign-off itself (``signoff run --record``) and holds the figures that its record check compares later runs with.

====  ==============================  =================  ========  =======  =========  ========  ===========  ==============================
Run   Record                          Stage reached      WNS (ps)  TNS      Hold (ps)  Overflow  DRC count    Area
====  ==============================  =================  ========  =======  =========  ========  ===========  ==============================
1     ``01_window_depth.rst``         synthesis          n/a       n/a      n/a        n/a       n/a          51,528 cells, 14,641 um2
2     ``02_first_placement.rst``      detailed place     +13.9     0        +25.7      n/a       n/a          55,053 cells, 8,850 um2, 51.5%
3     ``03_first_signoff.rst``        sign-off           +40.0     0        +8.8       0         0            58,110 cells, 9,133 um2, 52.4%
4     ``04_signoff_pass.rst``         sign-off           +44.5     0        +8.8       0         0            57,737 cells, 9,120 um2, 53.4%
5     ``05_signoff_confirmed.rst``    sign-off           +44.5     0        +8.8       0         0            57,737 cells, 9,120 um2, 53.4%
6     ``06_views_and_faults.rst``     sign-off           +44.5     0        +8.8       0         0            57,737 cells, 9,120 um2, 53.4%
7     ``07_outline_54.rst``           sign-off           +36.4     0        +9.1       0         0            58,695 cells, 9,209 um2, 54.8%
8     ``08_release_1.0.rst``          release sign-off   +36.4     0        +9.1       0         0            58,695 cells, 9,209 um2, 54.8%
9     ``09_grid_spares_ports.rst``    detailed route     +67.6     0        +13.1      0         0            four trials, flow figures
10    ``10_release_1.1_build.rst``    sign-off           +75.7     0        +12.7      0         0            60,641 cells, 9,360 um2, 55.3%
11    ``11_release_1.1.rst``          release sign-off   +75.7     0        +12.7      0         0            60,641 cells, 9,360 um2, 55.3%
12    ``12_1ghz_start.rst``           1.1 at 1 GHz       -35.3     -979.1   n/a        n/a       n/a          release 1.1's layout, 63 failing
13    ``13_1ghz_first.rst``           sign-off (1 GHz)   +59.6     0        +12.7      0         0            62,906 cells, 9,562 um2, 56.0%
14    ``14_1ghz_record.rst``          sign-off (1 GHz)   +59.6     0        +12.7      0         0            62,906 cells, 9,562 um2, 56.0%
15    ``15_release_1.2.rst``          release, both      +75.7     0        +12.7      0         0            900 MHz: as run 11
                                      grades             +59.6     0        +12.7      0         0            1 GHz: as run 14
16    ``16_strand_sense.rst``         sign-off (change)  +75.7     0        +12.7      0         0            trial change, 1 spare, as run 11
17    ``17_enable_stage.rst``         sign-off (change)  +75.7     0        +12.7      0         0            trial change, 2 spares, as run 11
18    ``18_release_1.3.rst``          release, both      +75.7     0        +12.7      0         0            as run 15, both changes as runs
                                      grades, changes    +59.6     0        +12.7      0         0            16 and 17
19    ``19_merge_newest_entry.rst``   sign-off, both     +61.9     0        +12.4      0         0            900 MHz: 59,987 cells, 9,329 um2, 55.2%
                                      grades             +54.3     0        +12.8      0         0            1 GHz: 62,551 cells, 9,567 um2, 56.0%
20    ``20_release_1.4.rst``          release, both      +61.9     0        +12.4      0         0            as run 19
                                      grades             +54.3     0        +12.8      0         0
21    ``21_equal_positions.rst``      sign-off, both     +61.9     0        +12.4      0         0            as run 19; the chain run's
                                      grades             +54.3     0        +12.8      0         0            equal-position read
====  ==============================  =================  ========  =======  =========  ========  ===========  ==============================

The synthesis area is the synthesis report's own figure, which includes the eight RAMs. Placed areas count standard cells alone, and the percentage is sign-off's utilization (cells, taps and RAMs over the core).
