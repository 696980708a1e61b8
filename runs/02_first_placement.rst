First placement of the full design
==================================

The whole slice at ``WINDOW_DEPTH`` 18 was synthesized, floorplanned on a 144.0 x 216.0 um outline, swapped to scan flops, placed, stitched into eight chains and repaired (``make flow-place``). This was the first run on the designed floorplan, with the RAMs in the plan's north and south bank blocks and the ports in mirror pairs in the middle band.

The placed design meets setup at the slow corner with 13.9 ps to spare and hold with 25.7 ps, before the clock tree. Every path within 60 ps of the worst but one ends in the chainer. The worst start at the chainer's entry register and end at the coefficient product of the newest anchor (``coef * pos - coef * qidx``, about 30 adder cells deep), and the next ones run from the count of anchors still in the score stages (``ahead``) through the older-score select into the best older candidate.

::

    Startpoint: u_chainer.newest_payload[16]$_SDFF_PP0_
    Endpoint: u_chainer.window_product[25]$_SDFF_PP0_
      1036.6   data arrival time
      1050.4   data required time
        13.9   slack (MET)

=======================================  =========
Figure                                   Value
=======================================  =========
Setup WNS / TNS                          +13.9 ps / 0
Hold WNS                                 +25.7 ps
Cells (no taps or RAMs)                  55,053
Standard-cell area                       8,850 um2
Utilization (cells, taps, RAMs / core)   51.5%
SLVT share                               4.5%
Scan chains                              8, lengths 1,386 to 1,387
=======================================  =========

The merge port has room at this stage (+40 ps on the credit input, about +140 ps on the outputs against the 359 ps inside the macro). The figures rest on ideal clocks, so the clock tree and hold repair still have to show that the entry multiply and the score select keep their slack once skew and extracted wires are in. The RAM timing rests on their typical-only view and is an estimate.
