strand_sense
============

A trial metal-only change on release 1.2 at 900 MHz, not for the chip. It runs at commit bfd730c (tag ``v1.3``), whose layout is release 1.2's.

The chainer records the strand of a read's best anchor inverted, as a fix would if the position RAM held 1 for the forward strand while the merge link reports 0 for it. A read with no anchor still reports strand 0, because only an anchor loads the best strand. In the RTL, ``best_strand`` takes ``!score_item.info[27]``; in the model, the chainer's best record takes the anchor's strand inverted. Every record that a local result wins changes its strand bit, so the released RTL fails every bench run against the regenerated cases.

The gate-level change puts one spare inverter between the strand bit of the score stage (``u_chainer.score_item[27]``, QN) and the gate that loads ``u_chainer.best_strand``. The register's scan path is left as it is.
