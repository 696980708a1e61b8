Whole sign-off passes
=====================

Run 4 is ``make signoff SIGNOFF_ARGS=--record`` on commit a3ac381: the same RTL as run 3, with the port buffers kept and the outline sized from the measured growth (142.56 x 213.84 um). The layout went from synthesis to GDS, the project's own checks all passed, and sign-off gave its verdict after 20 minutes::

    PASS  electrical   13 of 13 items passed, 397 s
    PASS  slack        36 of 36 items passed, 405 s
    PASS  clocks       10 of 10 items passed, 967 s
    PASS  drc          3 of 3 items passed, 1041 s
    PASS  ir           2 of 2 items passed, 1142 s
    PASS  rtl          7 of 7 items passed, 1208 s
    SIGNOFF PASS mapper_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable in this run because ``--record`` wrote the figures to ``runs/signoff.csv`` instead of comparing them. The port buffers of ``inst_id[4]`` and ``inst_id[5]`` stayed in, so electrical passed, and the smaller outline brought the utilization from 52.4% to 53.4%.

====================================  ================  ================
Figure                                Run 3             Run 4
====================================  ================  ================
Outline                               144.02 x 216.00   142.56 x 213.84
Utilization                           52.4%             53.4%
Setup slack, worst (func, SS)         +40.0 ps          +44.5 ps
Hold slack, worst (FF)                +8.8 ps           +8.8 ps
Clock insertion delay (SS)            267 ps            279 ps
Clock skew                            36 ps             32 ps
Port registers from the mean arrival  17.9 ps           13.0 ps
Standard-cell area (no fill or taps)  9,133 um2         9,120 um2
Static IR drop, worst rail            0.44%             0.48%
Power on the workload                 45.7 mW           45.7 mW
Electrical                            FAIL (2 ports)    PASS
====================================  ================  ================

The project's own checks on the same layout:

==================================================  ==========================================
Check                                               Result
==================================================  ==========================================
Floorplan, pins, RAMs, layers, scan chains           pass, utilization 53.4%, SLVT 5.1%
Equivalence of the placed netlist with the RTL       pass (scan_en held at 0)
Clock insertion, skew, port register offset          293.6 ps, 35.6 ps, 13.0 ps (layout extraction)
Corner models against flat timing                    pass, worst arcs +5.6, +3.6, +2.7 ps at SS, TT, FF
Four-state X check, RTL and routed netlist           pass
Scan shift through all eight chains                  pass, chains of 1,431 and 1,432 flops
==================================================  ==========================================

Some of this rests on less than a full check, as the sign-off notes say. The DRC deck ran on 66 of the die's 330 windows. Timing, power and IR drop through the RAMs rest on their typical-only view and the 2 mW counted for each, so they are estimates. The netlist was compared with the RTL in functional mode only (scan_en at 0), and the scan chains are covered by the project's own shift simulation. The clock report of the layout tool reads about 15% more wire capacitance than sign-off's extraction, so its insertion delay is higher than sign-off's.
