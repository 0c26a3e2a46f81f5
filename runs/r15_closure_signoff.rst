r15: whole sign-off of both levels from a clean checkout
========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once from a clean
clone of commit 729cbbd, with an empty build folder and an empty home
folder. It built both levels to GDS and their hand-off views, ran the whole
sign-off of the partition and then of the top, and then every own check,
in 91 minutes. ``--record`` wrote each level's main figures to
``runs/signoff.csv``, since the flow changes of r13 moved them beyond the 2%
band of the r11 record (the top's setup slack from +79.2 to +33.4 ps). The
layouts are those of r13, byte for byte (the SHA-256 of each level's final
DEF is the same).

![Routed top level, run r15](images/r15_dac_serializer.png)

![Routed partition, run r15](images/r15_dac_channel.png)

Verdicts
--------

::

   dac_channel: SIGNOFF PASS dac_channel: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults, record
   dac_serializer: SIGNOFF PASS dac_serializer: 29 passed; not applicable: frozen, antenna,
                   rebuilt, faults, record

Both levels are signed off. The make target then failed on one own check,
the clk_tx spread across the levels.

Partition
---------

::

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=29979 die_area_um2=9741.8 core_area_um2=9335.9 cell_area_um2=5114.2
            wire_length_um=1.4825e+05 power_mw=20.899 setup_slack_ns=0.050975 hold_slack_ns=0.012396

Setup +51.0 ps at SS (``row_valid`` into ``u_channel_input.block_offset``),
hold +12.4 ps at FF in both modes, static drop 0.31% on VDD against the
partition's 0.5%, 55.3% utilization in the outline of 9,741.8 um2.

Top
---

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=17700 cell_area_um2=5696.1 wire_length_um=1.8412e+06 power_mw=246.7
            setup_slack_ns=0.033379 hold_slack_ns=0.00452

=======  ==========  =========  =========
mode     corner      setup ps   hold ps
=======  ==========  =========  =========
func     SS          +33.4      +31.2
func     TT          +157.5     +19.9
func     FF          +225.1     +4.5
shift    SS          +6,159.9   +31.4
shift    TT          +6,334.0   +19.9
shift    FF          +6,435.8   +4.5
=======  ==========  =========  =========

The worst setup path runs from ``in_start`` into
``u_input_port.write_count[2]``, through a hold cell that hold repair put on
that input (r13). The worst hold at FF, in both modes, is at an SRAM data
input (``u_input_port.entry_data[750]`` to ``wd_in[238]`` of bank 7 of set
B), and rests on the SRAM's typical-only view. The worst ``row_data`` pin
into the partitions holds +10.7 ps at FF. Static drop is 2.35% on VDD and
2.27% on VSS against the top's 2.5%. ``tx_rst_n``, ``cfg_rst_n`` and
``scan_in[7]`` have their port buffers. The DRC check ran the deck on 429 of
the die's 2,145 windows, as the sign-off command draws them, and did not
judge 331,274 markers in 15 rules that its notes say stock blocks break too;
the SRAMs stand as their LEF pins, since the kit has no layout for them.

Own checks
----------

::

   clock-arrival            pass
   check-flat-timing        pass
   check-clock-skew         fail
   check-insertion-delay    pass
   check-word-clocks        pass
   check-slvt-share         pass
   check-partition-area     pass
   check-dividers           pass
   check-scan-shift         pass
   check-reset-x            pass
   check-pin-order          pass

   skew: FAIL slow: clk_tx skew across the levels 177.0 ps above 100 ps
   skew: FAIL fast: clk_tx skew across the levels 131.2 ps above 100 ps
   insertion: slow: clk_tx top flops insertion delay from the clk_tx port 341.1 ps latest, against 350

The figures equal r13's. The spread across the levels stays open
(``signoff/pending``): the shaper input registers land at 252 ps, ahead of
the top's other registers so that one hold cell covers each input, and the
partitions' word staging registers at 429 ps, about 50 ps behind the rest
of each partition. Every other own check passes: flat timing (setup +35.7
ps at SS, hold +6.0 ps functional and +8.7 ps shift at FF), SLVT 5.2% and
25.5%, word clock spread 3.2 ps, clk_cfg crossing pairs 79.3 ps.

Mutants
-------

The mutant checks passed within their bars. Besides partition mutant 106 and
top mutant 92 (proved equal in r14), top mutant 0 survived: the sign-off's
own proof of it, which had shown it equivalent in r12 and r14, stopped
undecided in this run::

   note: survivor 0 (all): rtl/channel_input.sv:37: bit 0 of a constant inverted in
         'requested > OFFSET_WIDTH'(LAST_OFFSET)', in the logic of u_channel2.u_channel_input.offset_limited

A third proof now stands in ``tests/proofs``: every output of the original
and the mutated ``channel_input``, with every input free, is equal (PDR, under
a second). The same compare against 7 instead of 5, a bad variant, fails at
its first step.
