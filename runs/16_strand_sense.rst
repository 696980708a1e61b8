Run 16: trial metal-only change strand_sense
=============================================

The first trial of the metal-only flow on release 1.2's 900 MHz layout, not for the chip. The chainer now records its best anchor's strand inverted (``eco/strand_sense/``). We built it with ``make eco-signoff ECO=strand_sense SIGNOFF_ARGS=--record`` on commit 724f0fe, eight threads, from the released final DEF (sha256 ``270c94ce...``, checked by the flow).

Cases and RTL
-------------

The model patch inverts the strand that the chainer's best record takes. Regenerated from it, all twelve ``expected.hex`` files change, 1,357 records in all, each in the strand bit alone. Records of reads without an anchor and west records that pass unchanged stay as they were. The testbench files are the locked ones. Against these cases the released RTL fails all twelve runs, the first in the reads run:

.. code-block:: text

   ERROR cycle 2186: record 0 of segment 0: expected tag 13801 score 0040 strand 1 pos 0030040, seen tag 13801 score 0040 strand 0 pos 0030040

The changed RTL passes all twelve, in sign-off's bench and gate simulation below.

The change
----------

One spare inverter, ``spare_g03_inv_0`` at (89.91, 53.05) um over the east logic, 22.6 um from the farther of its two pins. Its input joins the QN net of ``u_chainer.score_item[27]`` (``_002421_``), and its output drives the pin of the best-strand register's input gate that read that net (``_074128_``/B1). The register's scan path to ``u_chainer.best_score[13]`` stays on ``_002421_``.

==============================  =========  =========  =====================================================
Net                             Before     After      Wiring
==============================  =========  =========  =====================================================
``_002421_``                    13.54 um   10.73 um   5 of 15 statements kept, 11.93 um cut, 9.13 um added
``eco_strand_sense_inverted``   none       22.59 um   new, on M2 to M5
``spare_g03_low`` (tie net)     5.21 um    5.21 um    64 of 65 statements kept, the VIA12 onto the input cut
==============================  =========  =========  =====================================================

The changed nets' wire by layer went from 5.69 to 8.55 um on M2, 11.43 to 6.04 on M3, 1.62 to 7.56 on M4 and 0 to 16.37 on M5. The masks that change are M1 (via pads), M2 to M5 and V1 to V4. M6, M7, V5 and V6 are unchanged, and sign-off's frozen check holds them with 0 changes, beside the base layers, pins, pin order and outline. Cells added, removed, moved and resized: 0, by the flow's comparison and by sign-off (``cells_*`` figures; 3 nets rerouted). All three changed nets join their pins, and the router left no DRC error and no overflow.

.. image:: 16_strand_sense.png
   :width: 600

The picture (``make eco-picture ECO=strand_sense``) shows the region: the inverter filled in yellow in its group (violet), the new wires by layer, the old ones dashed, and the gate, register and scan pin on the changed nets.

Timing
------

From ``timing.txt`` (extracted with the open tool that sign-off runs, one corner a session, the functional constraints). The worst slack of the layout does not move, and the paths through the changed nets keep hundreds of ps:

================================  ===============  ===============  ===============  ===============
Paths                             SS setup before  SS setup after   FF hold before   FF hold after
================================  ===============  ===============  ===============  ===============
Whole layout                      75.0             75.0             12.7             12.7
Through ``_002421_``              890.6            866.0            31.0             29.4
Through the inverter's output     none             866.0            none             44.9
================================  ===============  ===============  ===============  ===============

Slacks in ps. In shift mode the worst hold stays 12.7 ps at FF and 29.6 ps at SS.

Checks
------

- Equivalence of the changed routed netlist with the changed RTL (``make eco-equiv``): equivalent.
- Scan shift simulation on the changed netlist: passed, chains of 1,432 and 1,431 flops as released.
- Abstract and pin order rebuilt from the changed layout: equal to release 1.2's (sign-off's rebuilt check).
- Sign-off on ``mapper_slice-eco-strand_sense`` with ``--record``: SIGNOFF PASS, 29 passed, with lock (no locked copy beside the change's folder), antenna, levels and faults not applicable and the record written (13 figures). Setup +75.7 ps at SS, hold +12.7 ps at FF, 60,641 cells, 45.9 mW, IR drop 0.62%, 0 DRC violations, as release 1.2.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  lvs          7 of 7 items passed, 916 s
   PASS  drc          3 of 3 items passed, 1360 s
   SIGNOFF PASS mapper_slice-eco-strand_sense: 29 passed; not applicable: lock, antenna, levels, faults, record

Sign-off's DRC ran on 66 of the die's 330 windows, which held 26% of the changed nets' wiring (``scripts/drc_windows.py`` on that run's windows).

DRC draws
---------

Sign-off's DRC samples 66 of the die's 330 windows, so we drew six more samples on the change's layout (``make eco-drc ECO=strand_sense SEEDS="2 3"`` and ``SEEDS="4 5 6 7"``, 452 to 856 s each). Every draw passed with 0 violations. ``scripts/drc_windows.py`` gives the share of the changed nets' wiring, sampled every 0.25 um, that lies in each draw's windows:

============  ======  ======  ======  ======  ======  ======  ======
Draw          own     2       3       4       5       6       7
============  ======  ======  ======  ======  ======  ======  ======
Share         26%     47%     9%      0%      17%     47%     73%
============  ======  ======  ======  ======  ======  ======  ======

Together the seven draws hold all of the changed wiring in a window that the deck ran on.

