First routed layout and whole sign-off
======================================

The placed design of run 2, with the index banks' fix for the X check, went through the clock tree, routing, fill, the GDS merge and the project's own checks, and then through a whole sign-off run (``make signoff``, commit a59331f). Layout from placement to GDS took about five minutes on eight threads, and sign-off took 19 minutes.

Every check passed except two. The electrical check found two inputs without a port buffer::

    FAIL  electrical   12 of 13 items passed, 464 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: inst_id[4], inst_id[5]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mapper_slice: run once with --record, and commit it

Placement had buffered every port, and setup repair at placement then took the buffers of ``inst_id[4]`` and ``inst_id[5]`` out again, so those ports drove two XNOR gates of the configuration decoder's ID compare directly. The placement script now marks the nets from the ports to their buffers dont_touch right after buffering, so that no later repair removes a port buffer. The record check only needs a first run with ``--record``.

The same run also showed the outline too large for the utilization target. The floorplan sized the core with a tenth of growth for the clock tree and repair and rounded the height up to whole rows, and the layout ended at 52.4% against 54%. The tree, hold buffers and repair added 7.2% to the scan netlist's cell area (8,517 to 9,133 um2), so the floorplan now takes that measured growth.

=========================================  ===================
Sign-off figure (run 3)                    Value
=========================================  ===================
Setup slack, worst (func, SS)              +40.0 ps
Setup slack, func TT / FF                  +141.1 / +191.4 ps
Hold slack, worst (FF)                     +8.8 ps
Clock insertion delay (SS)                 267 ps
Clock skew                                 36 ps
Port registers from the mean arrival       17.9 ps
Clock slew at the registers (TT)           40.2 ps
Utilization                                52.4%
Standard-cell area (no fill or taps)       9,133 um2
Placed cells                               58,110
Static IR drop, worst rail                 0.44% (3.1 mV)
Power on the workload (TT)                 45.7 mW
Router violations, extra DRC markers       0, 0
=========================================  ===================

The project's own checks all passed on this layout: the floorplan, utilization, SLVT (5.0%) and scan targets, the equivalence of the placed netlist, the clock report (insertion 285 ps and skew 37 ps with the layout tool's own extraction), the hand-off models at SS, TT and FF, the four-state X check on the RTL and on the routed netlist, and the scan shift through all eight chains.

The static drop is low because sign-off feeds each rail over every M7 strap of the block, which is how the chip's M8 grid will reach them. Timing through the RAMs rests on their typical-only view and is an estimate.
