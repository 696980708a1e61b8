Run 9: grid ends, spare groups and port registers (trials)
==========================================================

Release 1.0 left three things that a chip placing 64 slices would send back. Grid metal and the cells of the edge rows reached beyond the outline, the units in the channels between the RAMs had no spare group near them, and the registers behind the link pins were not at their pins. Run 9 is four trials of the flow in a scratch build folder, each restarted from the stage that changed, on the release's synthesized netlist. Each trial was judged at the routed layout, and the first one also by a partial sign-off run (``--only`` frozen, slack, clocks, placement, grid, ir, routing, macros, electrical).

Grid ends and edge rows
-----------------------

Every shape beyond the outline sat on the north and south edges. The rows there start and end on the die edge, so the M1 and M2 rails of the outermost rows are centred on it (9 nm beyond), the via stacks from those rails up to M5 reach 23 nm beyond, and pdngen stretched the M5 straps and the M7 supply pins to meet them. The standard cells of the edge rows reach 22 nm beyond their row with their wells and implants. On release 1.0's GDS the picture's new count found::

   beyond the outline: 13071 GDS shapes, 39 abstract rectangles
   OUTLINE FAIL: 13071 GDS shapes and 39 abstract rectangles lie beyond 0 to 141.12 by 0 to 211.68 um

The fix keeps the rows, so the core stays that of 1.0, but leaves the two edge rows empty under placement blockages, without taps. The grid script removes the edge rails and their vias and cuts every strap and supply pin back to the die. On trial A the GDS extent became exactly 0 to 141.12 by 0 to 211.68 um, with no shape beyond on any layer, and sign-off's placement, grid and IR checks passed (static drop 0.633% on VDD). Sign-off's frozen check against release 1.0's outline and pins reported no change.

Spare groups and the port registers
-----------------------------------

Trial A also added the two channel grids of spare groups (36 groups). The area report's new reach measurement gave 78.9 um for the configuration decoder on release 1.0 and at most 26.9 um for any unit on trial A.

Trial C fixed the 214 link port registers beside their pins before placement. The clock report had found them up to 142.4 um from their pins on release 1.0; on trial C they were at most 4.1 um away. The slack at the slow corner fell, because the credit counter, now at the east pins, was repaired only to zero:

.. code-block:: text

   Startpoint: mg_out_credit (input port clocked by clk)
   Endpoint: u_merge_unit.east_credits[2]$_SDFF_PP1_
                         294.6  294.6   clock network delay (propagated)
                         722.0 1016.6 v input external delay
        2    2.1   80.8   77.5 1116.9 v _074006_/SN (FAx1_ASAP7_75t_L)
        1    1.5   74.2   50.4 1167.3 ^ _074008_/CON (FAx1_ASAP7_75t_L)
        1    0.6   56.6   68.6 1235.9 ^ _074010_/SN (FAx1_ASAP7_75t_R)
                         230.8 1341.8   clock network delay (propagated)
                                 19.0   slack (MET)

Release 1.0 had the same three full adders in the super-low Vt, because they had once been critical there. Trial D repairs setup to a margin of 45 ps after the clock tree and at global route, which took the worst slack after routing to 67.6 ps.

Hold
----

Hold at the fast corner is repaired to 10 ps at global route, and detailed routing takes a few ps off it. Trial A signed off at 8.4 ps on a scan input, under release 1.0's 9.1 ps. Trial B repaired to 12 ps at global route and still lost 4 ps in detailed routing (12.1 to 8.1 ps), so it was taken back. Trial D runs the ECO script on the routed layout as a stage of the flow. On its own extraction it repaired hold to 12 ps, touched 252 nets, routed them again with no violation, and left 13.1 ps.

=====  =========================================  ==============  ==============  =====================================
Trial  Change                                     Setup SS (ps)   Hold FF (ps)    Note
=====  =========================================  ==============  ==============  =====================================
1.0    release 1.0 (run 8)                        +32.7 / +36.4   +9.7 / +9.1     flow / sign-off
A      grid ends, edge rows, 36 spare groups      +33.7 / +41.7   +9.6 / +8.4     flow / sign-off; skew 42.2 ps
B      A, hold repaired to 12 ps at global route  +35.9           +8.1            flow; taken back
C      A, link port registers at their pins       +19.0           +7.4            flow; credit counter path
D      C, setup margin 45 ps, routed ECO          +67.6           +13.1           flow; 252 nets touched
=====  =========================================  ==============  ==============  =====================================

Trial D is the flow of run 10. Not run on the trials: DRC, LVS, antenna, power beyond IR, the bench on their netlists, and the faults.
