Run 17: trial metal-only change enable_stage
============================================

The second trial of the metal-only flow on release 1.2's 900 MHz layout, not for the chip: one more register stage on the control register's enable bit on its way from the configuration decoder to the seed packer (``eco/enable_stage/``), built from a spare scan flop and a spare NOR2. We built it with ``make eco-signoff ECO=enable_stage SIGNOFF_ARGS=--record`` on commit 724f0fe, eight threads, from the released final DEF (sha256 ``270c94ce...``, checked by the flow).

Cases and RTL
-------------

The model patch makes the seed packer copy the enable bit of one cycle earlier at a read's start. The case generator now writes the control register before the RAMs in every case, so that no first read starts in the cycle after it, adds an idle cycle after each control write of the merge case, and gives the params case two reads that start in the very cycle after a control write (one behind a write that clears the enable bit, which is mapped, and one behind a write that sets it, which is not). Fourteen case files change; only ``params/expected.hex`` changes its records (one more), and the rest move by a cycle. The testbench files are the locked ones. Against these cases the released RTL fails the params run and passes the other eleven:

.. code-block:: text

   ERROR cycle 2581: record 8 of segment 0: expected tag 1400a score 00c0 strand 0 pos 007a009, seen tag 1400b score 00c0 strand 0 pos 007b009

The four-state simulator gives the same first error. The changed RTL passes all twelve runs.

The change
----------

``spare_g21_sdfh_1`` and ``spare_g21_nor2_1`` of the group at (12.5 to 15.2, 115.7) um in the middle band, 14.4 and 16.7 um from the farthest of their pins. The flop has no reset and a QN output only, so it stores ``enable AND reset_n``: the NOR2 takes the decoder register's QN net (``_011441_``) and the inverted reset from the nearest net of the reset tree (``net5946``), and the flop's QN (``eco_enable_stage_inverted``) replaces the decoder's QN at the packer's input gate. Its SE joins the nearest ``scan_en`` net (``net154``). The flop goes in front of ``u_anchor_queue.g_slot[2].stored[61]``, the nearest flop of a shortest chain (chain 4, 1,431 flops), 51.1 um away, so its SI takes that flop's old scan net (``_008442_``) and chain 4 grows to 1,432 flops like chains 0 to 3. Chains 4 to 7 lie in the east half, which is why the scan wire is long. The equivalence check is told that the spare stands for ``enable_stage``.

==============================  =========  =========  =====================================================
Net                             Before     After      Wiring
==============================  =========  =========  =====================================================
``_011441_`` (decoder's QN)     18.50 um   32.70 um   drawn again (0 of 30 statements kept), see below
``eco_enable_stage_inverted``   none       61.22 um   new: flop's QN to the packer and the scan input
``eco_enable_stage_data``       none       2.27 um    new: NOR2 to the flop's D
``_008442_`` (scan net)         16.09 um   66.85 um   12 of 43 statements kept, now to the spare's SI
``net154`` (scan enable)        21.27 um   21.81 um   80 of 80 kept, 0.54 um added to the flop's SE
``net5946`` (inverted reset)    6.10 um    15.04 um   68 of 69 kept, 8.94 um added to the NOR2
``spare_g21_low`` (tie net)     5.21 um    3.92 um    52 of 65 kept, the wires to the four inputs cut
==============================  =========  =========  =====================================================

The changed nets' wire went from 12.69 to 17.71 um on M2, 17.04 to 23.87 on M3, 20.42 to 137.45 on M4, 0.51 to 24.77 on M5, 16.37 to 0 on M6 and 0.13 to 0 on M7. In all, 171.6 um were added and 35.0 um cut. Of the added wire, 127 um are the flop's output and the old scan net's new run, which cross the band to the anchor queue's flop and back, and 32.7 um the decoder's QN drawn again: far more than the 60 um that the plan allows for a change, because the nearest shortest chain lies in the east half.

The decoder's QN net lost the packer's pin and gained the NOR2's. Its old wire ran 16.4 um on M6 (and 0.1 um on M7) west to the scan path's hold buffer, and the router, which routes a change on M2 to M5 only, drew the whole net again below M6 instead of adding a branch. So this change re-spins every mask from M1 to M7 (V1 to V6), and its sign-off configuration holds no metal layer frozen. The trim kept what it could on the other nets. Cells added, removed, moved and resized: 0. All seven changed nets join their pins, and the router left no DRC error and no overflow.

.. image:: 17_enable_stage.png
   :width: 700

The picture (``make eco-picture ECO=enable_stage``) shows the region from the spare group in the west to the anchor queue's flop in the east: the two spares filled in yellow, the new wires by layer, the old ones dashed (among them the decoder's M6 wire to the hold buffer), and an inset of the group.

Timing
------

From ``timing.txt`` (extracted with the open tool that sign-off runs, one corner a session). The new stage's paths keep hundreds of ps, and the worst slack of the layout does not move:

==================================  ===============  ===============  ===============  ===============
Paths                               SS setup before  SS setup after   FF hold before   FF hold after
==================================  ===============  ===============  ===============  ===============
Whole layout (func)                 75.0             75.0             12.7             12.7
Through the decoder's QN            868.8            850.6            31.7             40.4
Through the NOR2 to the flop's D    none             588.6            none             40.7
Through the flop's QN               none             803.6            none             51.4
Through the old scan net            741.9            673.2            25.3             55.0
Whole layout (shift)                5573.1           5569.8           12.7             12.7
==================================  ===============  ===============  ===============  ===============

Slacks in ps.

Checks
------

- Equivalence of the changed routed netlist with the changed RTL (``make eco-equiv``): equivalent, in about a minute. The checker's copy of the netlist names the spare flop after ``enable_stage$_SDFF_PP0_``; without that hint the same check ended after 19 minutes with no answer, having found no relation between the registers.
- Scan shift simulation on the changed netlist: passed, chains 0 to 4 of 1,432 flops and 5 to 7 of 1,431, the spare flop shifting in chain 4. With the flop's SE left tied (``tests/faults/eco_scan_unconnected``) it fails with 713 mismatches.
- Abstract and pin order rebuilt from the changed layout: equal to release 1.2's.
- Sign-off on ``mapper_slice-eco-enable_stage`` with ``--record``: SIGNOFF PASS, 29 passed, with lock (no locked copy beside the change's folder), antenna, levels and faults not applicable and the record written (13 figures). Setup +75.7 ps at SS (+161.0 TT, +202.9 FF), hold +12.7 ps at FF, 60,641 cells and 11,453 registers, 45.9 mW, IR drop 0.62%, 0 DRC violations, 7 nets rerouted. The frozen check holds the base layers, pins, pin order and outline with 0 changes, and no metal layer.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 454 s
   PASS  frozen       4 of 4 items passed, 554 s
   PASS  gatesim      24 of 24 items passed, 696 s
   PASS  lvs          7 of 7 items passed, 750 s
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  rtl          7 of 7 items passed, 1446 s
   SIGNOFF PASS mapper_slice-eco-enable_stage: 29 passed; not applicable: lock, antenna, levels, faults, record

Sign-off's DRC ran on 66 of the die's 330 windows, which held 43% of the changed nets' wiring (``scripts/drc_windows.py`` on that run's windows).

DRC draws
---------

Sign-off's DRC samples 66 of the die's 330 windows, so we drew six more samples on the change's layout (``make eco-drc ECO=enable_stage SEEDS="2 3"`` and ``SEEDS="4 5 6 7"``, 554 to 1,063 s each). Every draw passed with 0 violations. ``scripts/drc_windows.py`` gives the share of the changed nets' wiring, sampled every 0.25 um, that lies in each draw's windows:

============  ======  ======  ======  ======  ======  ======  ======
Draw          own     2       3       4       5       6       7
============  ======  ======  ======  ======  ======  ======  ======
Share         43%     90%     41%     31%     79%     73%     25%
============  ======  ======  ======  ======  ======  ======  ======

Together the seven draws hold all of the changed wiring in a window that the deck ran on.

