r16: closing the clk_tx spread across the levels
================================================

The clk_tx spread across the levels missed its 100 ps in r15 (177.0 ps at SS,
131.2 ps at FF). Its two ends were the shaper input registers, landed 41 ps
ahead of the top's other registers so that one hold cell covered each input,
and the partitions' word staging registers, held behind delay cells until
they reached the word register. The specification's clk_tx budget was
revised first (Clock tree, Revised budget) and reviewed (Design review,
rows V1 to V7). Eight builds of both levels then followed, each with eight
layout threads (``make LEVEL=dac_serializer finish``), and each put through
the own checks (``make checks``). Three trial builds of the partition alone
compared its clock tree settings. The commits of the result are a488126 and
fcb660b. Figures are mid arrivals from the clock checks unless named.

Causes and fixes
----------------

**Staging registers.** The staging registers load only at a core edge where
the word phase becomes 3, and the word clock rises only where it becomes 0.
``make proofs`` now proves that a load follows a word clock edge by two core
edges at least, from any start state and for any ``word_sync`` sequence. A
claim of three edges fails, on a resync reload during a phase-0 cycle, which
puts a load two core edges after a word clock edge::

   SBY [staging_hold_rtl] DONE (PASS, rc=0)
   SBY [staging_hold_three_edges] DONE (FAIL, rc=0)
   SBY [staging_hold_early_stage] DONE (FAIL, rc=0)

The partition's functional constraints move the hold check from the staging
registers to the word register by two core cycles, and the staging
registers lose their delay cells. The hold cells on the word register's data
inputs, counted back from each D pin through one-input cells, fell from 413
(on 413 of the 992 inputs, in a rebuild of r15's commit) to none.

**Shift mode.** The first build left the word register's shift-mode bypass
at a tap aimed at the staging registers' mean, which put the mux output
there and the word register a whole clk_dac tree later. Flat shift hold then
missed by 110.9 ps at SS. The bypass aim now subtracts the clk_dac tree's
own delay. On the tree's first buffer the D inputs still missed by up to
7.7 ps at FF, since the exception does not apply in shift mode. Shift hold
repair with a 10 ps margin then padded all 992 D inputs, so the bypass now
hangs on the clock entry itself, 12 ps earlier at FF, and the repair pads
only what misses (none in builds 6 to 8).

**Shaper input registers.** Landed at the top's mean, each ``in_data``
input needs about 12 ps more hold delay at FF than r15's lead allowed. Each
port now gets an HB3xp67 hold cell as its port buffer, and a pad behind it
where that is short. The router's own buffer insertion refused a net whose
driver is kept (RSZ-3003), so the pads now go in through the database. Hung
on a tap of the core tree, the input registers' 2,048 clock pins loaded a
leaf net and landed 40 ps past the aim (391.3 against 350.5 ps on the
step's estimate), so delay cells at their tree's root now bring them up
from the root mux (three cells, 280.5 to 348.6 ps, aim 343.8 ps). With an
HB2xp67 port buffer, 202 inputs stayed under the pad aim at HB4xp67 after
routing; with HB3xp67, none did.

**SRAM clock pins.** In the third build the tree put four SRAM clock pins
25 to 35 ps ahead of the registers (266.9 ps at SS, the spread's low end).
The build before had none there. Pins more than 15 ps ahead of the
registers' mean now get a delay cell. None needed one in the last three
builds.

**Partition tree.** With the two lags gone, the spread read 97.3 ps at SS in
the second build, inside the limit but without the 10 ps of margin that
the revision asked for. Three partition builds compared the clock tree's
clusters, after routing (late arrivals from the partition's clock pin, at
SS, on the flow's extraction):

=======================================  ===========  ===========  ================
clusters                                 registers    setup slack  clock pin slew,
                                                                   TT
=======================================  ===========  ===========  ================
32 flops, as in r15                      171.2        +62.0        25.3
64 flops                                 156.3        +61.2        30.7
128 flops                                162.7        +33.7        47.9
64 flops within 80 um                    150.6        +40.1        29.9
=======================================  ===========  ===========  ================

Clusters of 64 flops within 80 um take one level off the tree, and the
partition's registers land 20 ps earlier. The setup slack given up is at
``row_valid`` into ``block_offset``, a port path whose budget counts from
the partition's mean arrival. The clock pin slew stays at half the 60 ps
limit.

**Top insertion.** The fourth build read the top's latest register at 345.8
ps against 350. The core tree's aim went from 348 to 344 ps on the step's
estimate, and the latest register then read 339.1 ps.

**Timing views.** The views were written from constraints read before
extraction, and the port budgets' reference register moves with the wires
(r13). The view step now reads the constraints again once the wires are
extracted. On a rebuild of r15's commit, the partition's slow and fast
Liberty views written both ways were identical, line for line, apart from
their dates, so nothing moved there; the change stands for later layouts.

Builds
------

=====  =============================================  ===========  ===========  ==========
build  change                                         spread SS    spread FF    own checks
=====  =============================================  ===========  ===========  ==========
r15    (release)                                      177.0        131.2        skew fails
1      staging on the tree, inputs on a core tap      -            -            CTS stopped
2      pads by database, input delay cells            97.3         86.9         flat fails
3      bypass aim fixed                               125.9        102.5        skew fails
4      SRAM landing, 64-flop clusters within 80 um    67.3         64.4         flat fails
5      shift hold repair at 10 ps margin              -            -            stopped
6      bypass on the entry, core aim 344 ps           77.6         72.0         all pass
7      HB3xp67 port buffers                           76.2         69.3         all pass
8      port hold cells beside their registers         84.1         75.4         all pass
=====  =============================================  ===========  ===========  ==========

Mid arrivals of build 7, whose settings were kept. Run r17 rebuilt it from
a clean checkout and read the same figures (ps):

==========================================  ==============  ==============
sinks                                       SS              FF
==========================================  ==============  ==============
shaper input registers                      301 to 310      192 to 203
other top registers and SRAM clock pins     291 to 317      190 to 215
partition registers, staging included       360 to 367      251 to 260
word register (clk_dac)                     419 to 424      285 to 290
==========================================  ==============  ==============

::

   skew: slow: clk_tx across the levels, skew 76.2 ps against 100 (27639 flops, arrival 291.3 to 367.4)
   skew: fast: clk_tx across the levels, skew 69.3 ps against 100 (27639 flops, arrival 190.3 to 259.6)
   insertion: slow: clk_tx top flops insertion delay from the clk_tx port 339.1 ps latest, 324.2 ps mean

In build 7 flat timing holds +4.4 ps (functional) and +3.0 ps (shift) at FF, both
between registers. The staging to word register pairs are 59.6 ps apart at
SS, capture last, against 100.

Cells on the shaper inputs
--------------------------

Each ``in_data`` input traced from its port to its register:

==========================  ======================  ======================
figure                      r15 layout              build 7
==========================  ======================  ======================
cells                       2,050                   4,285
cell area                   191.9 um2               366.6 um2
cells an input              1 (2,046), 2 (2)        2 (1,859), 3 (189)
hold cells an input         at most 1               at most 1
==========================  ======================  ======================

Besides the port's hold cell and its pad, 484 inputs carry a slew or setup
repair buffer: the port's hold cell stands at the port, and its wire to the
register is long for its drive. An eighth build placed the port's hold cell
beside its register instead. It took the repair buffers off (4,099 cells,
362.3 um2), but the pads then fell short where the external driver carried
the long wire: hold repair put two or three cells on 22 inputs, and the
spread widened to 84.1 ps at SS and 75.4 ps at FF. The cells went back to
the ports.

Unchecked here
--------------

These builds were judged by the own checks alone. The whole sign-off of
both levels follows in r17, from a clean checkout of the commit that carries
these changes.
