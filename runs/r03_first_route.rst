r03: first routed layout of both levels
=======================================

Both levels went to a routed, filled GDS with the flow of commit c892fa5
(``DELAY_DEPTH`` 6), eight threads. The partition views (LEF, Liberty for
each corner in a session of its own, SPEF) came from its routed and extracted
database, and the top used them. Sign-off was run by groups between layouts
(``--only``), each in its own folder, not as a whole run.

Partition
---------

Timing, electrical and clock checks passed on the layout before the last
change of its M5 strap pitch; grid, power and IR passed on the final one::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   figures: period_ns=0.88889 setup_slack_ns=0.058068 hold_slack_ns=0.011605
   PASS  ir           2 of 2 items passed
   figures: power_mw=20.385

The first tree put the word register 140 ps after the staging registers that
it captures from, because the tree builder counted the /4 divider as part of
the clk_tx tree and built a full tree again behind it. The dividers now
stand at the clock entry with their bypass inputs kept out of the core tree,
and clk_dac has its own tree, which lands 25 ps ahead of staging. The static
drop was 0.77% with M5 straps 10.8 um apart and the west edge fed only over
the rails; at 5.4 um it is 0.41% against the partition's 0.5%.

Top
---

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.3809 % (at most 2.5), 23.7 mV at (180.441, 299.97)
           fail drop/VSS: 2.7434 % (at most 2.5), 19.2 mV at (107.298, 384.48)
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3972 ports meet logic with no buffer or pad between
   FAIL  slack        36 of 42 items passed
           fail hold/shift/SS: -0.19391 ns, u_axi_regfile.channel_offset[55] to u_config_shadow.cfg_offset[55]
   FAIL  clocks       11 of 13 items passed
           fail slew/func/TT: 111.18 ps (at most 60), u_clock_generator.cfg_divider/CLK

The first top tree reached 600 ps and needed 10,000 hold buffers, because the
tree builder padded the top registers to the partitions' internal latency and
the root mux drove a long wire. The partitions now hang on equal branches of
their own and the root mux stands at the clk_tx port: the top registers land
at 414 to 467 ps (mean 437) against the 350 ps limit, still a miss. The
shift-mode hold miss and the divider slew came from the /2 bypass input left
at the tree root while the divider flop moved down the tree; the flow now
moves both, which this run did not check.

==========================  ===========  ==============
figure                      dac_channel  dac_serializer
==========================  ===========  ==============
cells                       35,571       39,929
setup WNS, SS (ps)          +38.6        +39.0
hold WNS, SS and FF (ps)    +13.1        +1.7
global route overflow       0            31 tracks
router DRC                  0            0
static drop, worst rail     0.41%        3.38%
SLVT share                  2.2%         34.8%
word clock spread, SS / FF  n/a          0.8 / 0.4 ps
==========================  ===========  ==============

Slack here is the flow's own figure after extraction; the sign-off figures of
the partition are above. Not run: DRC, LVS, flat timing, the whole sign-off
run of either level.
