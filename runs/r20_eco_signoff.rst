r20: release 1.2, the ECO signed off from a clean checkout
===========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once from a clean clone
of commit f18be02, with an empty build folder and an empty home folder. It
rebuilt both levels of release 1.1 with the unchanged flow, found their final
DEFs and route reports equal to run r17's, made the ECO of the partition and
then of the top, wrote the hand-off views, ran the whole sign-off of
``dac_channel-eco`` and ``dac_serializer-eco``, and then every own check on
the ECO's layouts, in 95 minutes, and exited 0. ``--record`` wrote each
configuration's main figures to ``runs/signoff.csv``. The layouts are
byte-equal to those of the last builds of r19 (final DEF SHA-256
``f08b7d1a...`` and ``efe87ae5...``).

![Routed top level of release 1.2, run r20](images/r20_dac_serializer.png)

![Routed partition of release 1.2, run r20](images/r20_dac_channel.png)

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
   start dac_serializer final.def 12a0020e...ac5a, release 1.1 12a0020e...ac5a
   figures of the start against release 1.1:
   equal
   eco: dac_channel changed as expected
   eco: dac_channel spare cells added as expected
   eco: dac_serializer changed as expected
   eco: dac_serializer spare cells added as expected

The ECO at each level, from the sign-off's frozen check and the stages'
reports:

=================================  ======================  ========================
figure                             ``dac_channel``         ``dac_serializer``
=================================  ======================  ========================
changed cones                      124 (word sign bits)    2 (read data bits 0, 1)
cells added                        162                     120
  of which patch gates             0                       10
  of which spare cells             45 (5.03 um2)           105 (11.74 um2)
  of which shift-mode hold cells   117                     5
cells removed                      0                       12
cells resized, moved               0, 0                    0, 0
nets rerouted                      706                     89
west rail stubs                    230 on M4, 460 ties     none
frozen check                       7 of 7 passed           7 of 7 passed
=================================  ======================  ========================

The partition's rerouted nets are the 251 that the patch and the spares
touched, the 331 near the stubs, and the hold cells' nets; the router moved
none of the start cells. The top's frozen ``except`` names the 12 removed
cells and its seven spare flops, and its check reports no name in the list
that matches no change.

Timing, r17 against r20
-----------------------

Worst slack in ps, from the sign-off's timing of each mode and corner:

=============  =====  ==========  ==========  ==========  ==========
level          mode   corner      setup       hold r17    hold r20
=============  =====  ==========  ==========  ==========  ==========
dac_channel    func   SS          +43.8       +34.4       +34.4
dac_channel    func   TT          +124.4      +22.4       +22.5
dac_channel    func   FF          +170.7      +13.2       +13.2
dac_channel    shift  SS          +6,413.7    +17.9       +18.5
dac_channel    shift  TT          +6,494.5    +6.5        +8.6
dac_channel    shift  FF          +6,541.5    +1.2        +3.8
dac_serializer func   SS          +54.3       +26.8       +26.8
dac_serializer func   TT          +176.0      +16.8       +16.8
dac_serializer func   FF          +246.1      +2.9        +3.0
dac_serializer shift  SS          +844.5      +26.4       +26.4
dac_serializer shift  TT          +858.8      +16.8       +16.8
dac_serializer shift  FF          +864.7      +7.3        +7.3
=============  =====  ==========  ==========  ==========  ==========

Setup in r17 was +44.3, +124.7, +171.0 ps (partition, func SS, TT, FF) and
+53.3, +175.6, +246.1 ps (top); the other setup figures moved by under 1 ps.
The partition's worst hold stays in shift mode at FF, from a staging register
into the word register's D input, now +3.8 ps after the ECO's hold round; the
top's stays at the clk_cfg crossing ``channel_scale[10]`` to
``cfg_scale[10]``.

Drop, area and power
--------------------

===============================  ===================  ===================
figure                           r17                  r20
===============================  ===================  ===================
partition static drop, VDD       0.497% (3.48 mV)     0.246% (1.72 mV)
partition static drop, VSS       0.240% (1.68 mV)     0.240% (1.68 mV)
top static drop, VDD / VSS       2.24% / 2.17%        2.24% / 2.17%
partition utilization            54.9%                55.1%
placed cells, partition / top    35,011 / 46,298      35,173 / 46,406
SLVT share, partition / top      4.9% / 27.4%         4.9% / 27.3%
power at TT, partition / top     20.0 / 242.4 mW      20.0 / 242.4 mW
===============================  ===================  ===================

The partition's worst drop is now at ``clkbuf_leaf_51_clk_tx`` (5.562,
54.27), inside the stubbed strip; run r19 gives the cause and the stubs.
The top's DRC ran on 429 of its 2,145 windows and the partition's on 36 of
104, as the sign-off command draws them, with no judged violation.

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

=============================================  =================  =================
figure                                         r17                r20
=============================================  =================  =================
clk_tx spread across the levels, SS / FF       76.2 / 69.3        76.3 / 69.4
clk_tx skew within a partition, SS             5.1                5.1
top insertion, latest register                 339.1              339.5
clk_cfg crossing pairs, SS / FF                67.1 / 52.4        67.0 / 52.2
staging to word register pairs, SS / FF        59.6 / 34.4        59.9 / 34.6
word clock spread, SS / FF                     2.7 / 2.3          2.7 / 2.3
flat timing, setup at SS                       +43.3              +43.2
flat timing, hold at FF, func / shift          +4.4 / +3.0        +4.4 / +5.9
DAC hold and setup margin, worst               651.8 / 926.7      651.6 / 926.8
=============================================  =================  =================

The checks count the 19 spare flops, whose clock pins a tie cell holds,
apart. The divider and four-state reset simulations of this run took the
release 1.1 RTL and bench, which the change does not touch in those paths;
commit e4b4eda gives them the patched copy, and ``make eco-checks`` on this
build after that commit passed as well (below).

Mutants
-------

The partition's mutant check kept survivor 106 and the top's survivors 0
and 92, the same as release 1.1 (README, Open items).

After commit e4b4eda, ``make eco-checks`` on this build, with the divider
and reset simulations on the patched RTL and bench, passed every own check
again; it rebuilt only the patched copy's simulation model.
