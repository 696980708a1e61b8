Run 12: release 1.1's layout timed at 1 GHz
===========================================

The starting point of the 1 GHz grade, measured before any change for it. Release 1.1's layout was rebuilt from its commit (a367565) with ``make final`` in a clone; its final DEF is byte-equal to the one that release signed off (sha256 ``270c94ce362aabe24d12f23d38d4db9069374ab699f0cd20c6db4b24e8a35397``). ``scripts/timing_paths.tcl`` then timed it at SS with the grade's functional constraints (``constraints/1ghz/func.sdc``: 1000 ps, 30 ps setup uncertainty, 5% derate, 10% on the RAMs, 650 ps outside on the event and merge ports, 450 ps on the rest) on parasitics extracted with the kit's rules, as sign-off extracts them::

    DEF_FILE=.../6_final.def SDC=constraints/1ghz/func.sdc REPORT_FILE=... \
      openroad -no_splash -threads 8 -exit scripts/timing_paths.tcl

The report, as written (two minutes)::

    Setup timing at SS of build/mapper_slice/6_final.def
    constraints constraints/1ghz/func.sdc, parasitics extracted with the kit's rules, clock propagated

    worst negative slack -35.3 ps, total negative slack -979.1 ps, 63 failing endpoints

    failing endpoints by unit
      unit                         endpoints   worst (ps)
      u_chainer                           60        -33.3
      u_hasher                             3        -35.3

    the 10 worst paths: slack, cell depth, cells by threshold voltage
     1.   -35.3 ps  depth 30  (RVT 2, LVT 21, SLVT 7)
        from u_seed_packer.seed[14]$_SDFF_PP0_/QN
        to   u_hasher.partial_low[23]$_SDFF_PP0_/D
     2.   -33.3 ps  depth 22  (RVT 6, LVT 15, SLVT 1)
        from u_chainer.window[545]$_SDFF_PP0_/QN
        to   u_chainer.g_evaluator[12].u_pair_evaluator.gap_d[15]$_SDFF_PP0_/D
     3.   -33.2 ps  depth 20  (RVT 9, LVT 9, SLVT 2)
        from u_chainer.window[238]$_SDFF_PP0_/QN
        to   u_chainer.g_evaluator[5].u_pair_evaluator.gap_d[15]$_SDFF_PP0_/D
     4.   -32.3 ps  depth 24  (RVT 5, LVT 14, SLVT 5)
        from u_chainer.window_product[504]$_SDFF_PP0_/QN
        to   u_chainer.g_evaluator[17].u_pair_evaluator.dropped_c$_SDFF_PP0_/D
     5.   -30.4 ps  depth 22  (RVT 6, LVT 15, SLVT 1)
        from u_chainer.window[61]$_SDFF_PP0_/QN
        to   u_chainer.g_evaluator[1].u_pair_evaluator.gap_d[15]$_SDFF_PP0_/D
     6.   -26.9 ps  depth 22  (RVT 7, LVT 14, SLVT 1)
        from u_chainer.window[369]$_SDFF_PP0_/QN
        to   u_chainer.g_evaluator[8].u_pair_evaluator.gap_d[15]$_SDFF_PP0_/D
     7.   -26.5 ps  depth 28  (RVT 3, LVT 17, SLVT 8)
        from u_chainer.window_product[336]$_SDFF_PP0_/QN
        to   u_chainer.g_evaluator[11].u_pair_evaluator.dropped_c$_SDFF_PP0_/D
     8.   -26.4 ps  depth 25  (RVT 8, LVT 13, SLVT 4)
        from u_chainer.window_product[281]$_SDFF_PP0_/QN
        to   u_chainer.g_evaluator[9].u_pair_evaluator.dropped_c$_SDFF_PP0_/D
     9.   -23.3 ps  depth 26  (RVT 6, LVT 13, SLVT 7)
        from u_chainer.window_product[225]$_SDFF_PP0_/QN
        to   u_chainer.g_evaluator[7].u_pair_evaluator.dropped_c$_SDFF_PP0_/D
    10.   -23.0 ps  depth 21  (RVT 15, LVT 5, SLVT 1)
        from u_chainer.newest_reach[3]$_SDFF_PP0_/QN
        to   u_chainer.g_evaluator[2].u_pair_evaluator.counts_d$_SDFF_PP0_/D

What it shows
-------------

- 63 endpoints fail, by 35.3 ps at worst and 979 ps in all. 60 lie in the chainer, all in the pair evaluators (``gap_d``, ``dropped_c``, ``counts_d``), fed from the window registers and ``window_product``; three lie in the hasher (``partial_low``), fed from the seed packer through the carry chain of the seed sum. These are the two groups that the plan's first-order scaling named, and the shortfall is as large as it predicted (about 35 ps).
- No port path fails. Under the grade's budgets of 320 ps inside, the event and merge paths of release 1.1 keep their slack: none of them is among the failing endpoints.
- The worst paths are deep (20 to 30 cells) and mostly LVT already, with 1 to 8 SLVT cells each: release 1.1 was synthesized and repaired for 1111 ps with 6.7% SLVT, so these paths had no reason to take more.
- Nothing points at the RTL: each failing group misses by under 4% of its path, and the same paths closed at 900 MHz with 75 ps to spare.

The plan's section on the 1 GHz grade (Mapper slice design plan, Speed grade at 1 GHz) gives how each group closes from here.
