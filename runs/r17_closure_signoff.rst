r17: whole sign-off of the revised trees from a clean checkout
==============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once from a clean clone
of commit 5dd71e6, with an empty build folder and an empty home folder. It
built both levels to GDS and their hand-off views, ran the whole sign-off of
the partition and then of the top, and then every own check, in 89 minutes,
and exited 0. ``--record`` wrote each level's main figures to
``runs/signoff.csv``, since the layouts changed. The layouts are those of
build 7 of r16, and every own-check figure equals that build's.

![Routed top level, run r17](images/r17_dac_serializer.png)

![Routed partition, run r17](images/r17_dac_channel.png)

Verdicts
--------

::

   dac_channel: SIGNOFF PASS dac_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   dac_serializer: SIGNOFF PASS dac_serializer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off, and every own check passes, the clk_tx spread
across the levels included.

Partition
---------

::

   PASS  slack        30 of 30 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: synth_cells=29979 die_area_um2=9741.8 core_area_um2=9335.9 cell_area_um2=5080.9
            wire_length_um=1.4758e+05 power_mw=19.996 setup_slack_ns=0.044349 hold_slack_ns=0.001192
            timed_endpoints=29236 exceptions=5 excepted_endpoints=992 multicycles=2

=======  ==========  =========  =========
mode     corner      setup ps   hold ps
=======  ==========  =========  =========
func     SS          +44.3      +34.4
func     TT          +124.7     +22.4
func     FF          +171.0     +13.2
shift    SS          +6,414.1   +17.9
shift    TT          +6,495.0   +6.5
shift    FF          +6,541.7   +1.2
=======  ==========  =========  =========

The new exception covers the 992 word register endpoints. The worst hold is
in shift mode at FF, from a staging register into the word register's D
input (``staged[241]`` to ``word[489]``), the path that the exception leaves
timed in shift mode and that the bypass on the clock entry covers with 1.2
ps to spare. Setup is +44.3 ps at ``row_valid`` into ``block_scale[0]``, 6.7
ps less than in r15, because the shallower tree puts that register earlier
than the partition's mean. Static drop is 0.50% on VDD (3.48 mV at a hold
cell at the west edge) against the partition's 0.5%, where r15 read 0.31%,
and 0.24% on VSS. Utilization is 54.9% in the outline of 9,741.8 um2.

Top
---

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: synth_cells=17681 cell_area_um2=5780.8 wire_length_um=1.8219e+06 power_mw=242.36
            setup_slack_ns=0.053274 hold_slack_ns=0.002882

=======  ==========  =========  =========
mode     corner      setup ps   hold ps
=======  ==========  =========  =========
func     SS          +53.3      +26.8
func     TT          +175.6     +16.8
func     FF          +246.1     +2.9
shift    SS          +6,169.3   +26.4
shift    TT          +6,337.9   +16.8
shift    FF          +6,435.1   +7.3
=======  ==========  =========  =========

The worst setup path runs from ``in_start`` into
``u_input_port.rotate_select[8]``. The worst hold at FF is a clk_cfg to
clk_tx crossing, ``u_axi_regfile.channel_scale[10]`` to
``u_config_shadow.cfg_scale[10]``, +2.9 ps; in shift mode the worst is at an
SRAM data input and rests on the SRAM's typical-only view. The registers on
port paths stay within 17.5 ps of their mean at SS against the sign-off's
44.4 ps. Static drop is 2.24% on VDD and 2.17% on VSS against the top's
2.5%. The DRC check ran the deck on 429 of the die's 2,145 windows, as the
sign-off command draws them, and did not judge 322,200 markers in 15 rules
that its notes say stock blocks break too; the SRAMs stand as their LEF
pins.

Own checks
----------

::

   clock-arrival            pass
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

   skew: slow: clk_tx across the levels, skew 76.2 ps against 100 (27639 flops, arrival 291.3 to 367.4)
   skew: fast: clk_tx across the levels, skew 69.3 ps against 100 (27639 flops, arrival 190.3 to 259.6)
   insertion: slow: clk_tx top flops insertion delay from the clk_tx port 339.1 ps latest, 324.2 ps mean

=============================================  =================  =================
figure                                         r15                r17
=============================================  =================  =================
clk_tx spread across the levels, SS / FF       177.0 / 131.2      76.2 / 69.3
clk_tx skew within a partition, SS             60.2               5.1
top insertion, latest register                 341.1              339.1
clk_cfg crossing pairs, SS / FF                79.3 / -           67.1 / 52.4
staging to word register pairs, SS / FF        -19.7 / -          59.6 / 34.4
word clock spread, SS / FF                     3.2 / 2.8          2.7 / 2.3
flat timing, setup at SS                       +35.7              +43.3
flat timing, hold at FF, func / shift          +6.0 / +8.7        +4.4 / +3.0
SLVT share, partition / top                    5.2% / 25.5%       4.9% / 27.4%
placed cells, partition / top                  35,302 / 44,410    35,011 / 46,298
=============================================  =================  =================

The skew figures are mid arrivals, as the checks have always taken them. The
latest late arrival in the partitions and the earliest early arrival at the
top are 124.6 ps apart at SS and 101.2 ps at FF, read from the same records
without credit for the shared clock path.

Mutants
-------

The mutant checks passed within their bars, with the same three survivors as
in r15 (partition 106, top 0 and 92), each proved equal to the RTL by ``make
proofs``.

Unchecked
---------

No ``--release`` run is part of this run; r18 follows on the same build.
