enable_stage
============

A trial metal-only change on release 1.2 at 900 MHz, not for the chip. It runs at commit bfd730c (tag ``v1.3``), whose layout is release 1.2's.

One more register stage on the control register's enable bit on its way from the configuration decoder to the seed packer, as a late timing fix would add. A read that starts in the cycle right after the data word of a control write sees the enable bit from before that write. In the RTL, ``enable_stage`` (reset to 0) sits between the decoder's ``enable`` and the packer. In the model, the packer copies the enable bit of one cycle earlier. The case generator writes the control register before the RAMs in every case, so that no case starts a read right after it, and the params case adds two reads that start in the cycle after a control write, so the released RTL fails that run.

The gate-level change uses a spare scan flop and a spare NOR2 of one group. The flop stores the enable bit ANDed with ``reset_n``, formed by the NOR2 from the decoder register's QN and an inverted net of the reset tree, and its QN replaces the decoder's QN at the packer's gate. The flop's SE joins the nearest ``scan_en`` net, and the flop goes in front of the nearest flop of a shortest scan chain.
