r22: release 1.2, rebuilt and signed off from a clean checkout of 05ce56c
=========================================================================

The build of run r20 was lost with the machine that held it (run r21), so
release 1.2 was built again on its replacement.
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once from a clean
clone of commit 05ce56c, with an empty build folder. It rebuilt both levels
of release 1.1, found their final DEFs and route reports equal to run
r17's, made the ECO of the partition and then of the top, wrote the
hand-off views, ran the whole sign-off of ``dac_channel-eco`` and
``dac_serializer-eco`` and then every own check on the ECO's layouts, in
39 minutes, and exited 0. Between f18be02 (r20) and 05ce56c, the commits
changed the own checks' simulation inputs of release 1.2 and a self-test
case, and the records and documents; no file of ``flow/``, ``eco/``,
``rtl/``, ``constraints/`` or ``signoff/``.

The run repeats r20 exactly:

* The final DEFs are byte-equal to r20's: SHA-256 ``f08b7d1a651bb4d6...``
  (partition) and ``efe87ae5ba79f1ea...`` (top), on starts
  ``d77251d5da20482a...`` and ``12a0020eb146fa21...``, which equal
  release 1.1 (r17).
* ``--record`` wrote ``runs/signoff.csv`` again, and the file came out
  byte-equal to the committed one (r20's record).
* Every figure that the own checks print equals r20's (below).

The layout pictures of r20 (``images/r20_dac_serializer.png`` and
``images/r20_dac_channel.png``) therefore show this run's layouts too.

Verdicts
--------

::

   dac_channel-eco: SIGNOFF PASS dac_channel-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   dac_serializer-eco: SIGNOFF PASS dac_serializer-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Start and patch
---------------

::

   start dac_channel final.def d77251d5...4165, release 1.1 d77251d5...4165
   figures of the start against release 1.1:
   equal
   eco: dac_channel changed as expected
   eco: dac_channel spare cells added as expected
   start dac_serializer final.def 12a0020e...ac5a, release 1.1 12a0020e...ac5a
   figures of the start against release 1.1:
   equal
   eco: dac_serializer changed as expected
   eco: dac_serializer spare cells added as expected

Sign-off figures of the top (report of this run)
------------------------------------------------

::

   cells_added 120   cells_removed 12   cells_resized 0   cells_moved 0   nets_rerouted 89
   placed_cells 46406   cell_area_um2 5792.77   router_violations 0   drc_violations 0
   setup_slack_func_SS_ns 0.054311   hold_slack_func_FF_ns 0.002986   hold_slack_shift_FF_ns 0.007304
   ir_drop_pct 2.2446   power_mw 242.41   bench_latency_cycles 83   bench_cycles_per_block 64

The partition's report of this run was emptied by r23's partition run
before it was copied; its main figures are the record's (setup +43.8 ps,
hold +3.8 ps, cell area 5,092.8 um2, power 20.0 mW), and r23 gives its
whole report again on the same layout.

Own checks
----------

::

   check-flat-timing        pass
   check-clock-skew         pass
   check-insertion-delay    pass
   check-word-clocks        pass
   check-slvt-share         pass
   check-partition-area     pass
   check-dividers           pass
   check-scan-shift         pass
   check-reset-x            pass
   check-pin-order          pass

   flat_timing: func slow: setup WNS 43.2 ... hold WNS 27.4
   flat_timing: func fast: hold WNS 4.4; shift slow: hold WNS 21.1; shift fast: hold WNS 5.9
   skew: slow: clk_tx across the levels, skew 76.3 ps against 100
   skew: fast: clk_tx across the levels, skew 69.4 ps against 100
   skew: slow: clk_cfg to clk_tx: 83 flop pairs, largest capture minus launch 67.0 ps against 100
   skew: slow: clk_tx to clk_dac: 3968 flop pairs, largest capture minus launch 59.9 ps against 100
   insertion: slow: clk_tx top flops insertion delay from the clk_tx port 339.5 ps latest
   insertion: slow: clk_tx partition flops ... 394.8 ps latest; clk_cfg 262.7; clk_dac 455.3
   word_clocks: slow: word clock spread (late) 2.7 ps against 50
   slvt_share: dac_channel 4.9%, dac_serializer 27.3% against 35%
   partition_area: utilization 55.1% against 56%
   DAC timing, worst channel: hold margin 651.6 ps (slow, channel 2), setup margin 926.8 ps (slow, channel 0)

The own checks ran on the patched copy of the RTL and bench
(``build/eco``), as ``make signoff`` gives them since commit e4b4eda.

Unchecked
---------

As in r20: the DRC checks drew 36 of the partition's 104 windows and 429 of
the top's 2,145; the mutant survivors are those of release 1.1 (README, Open
items). CI (``bash .ci/run`` on a clean clone of 05ce56c, empty home) passed
all 13 parts in about 4 minutes beside this run.
