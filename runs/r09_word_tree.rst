r09: a designed word-register tree, SRAM clock pins on taps, a tighter top tree
==============================================================================

Third attempt at the clk_tx budget, on a working state after commit a22c73e
that no commit rebuilds.

Three changes were tried together, each aimed at one end of the spread of
r08. The partition's word registers got a designed tree of two levels (two
BUFx24 cells feeding sixteen BUFx16f leaves of 62 registers), to bring the
word register, and with it the staging registers, earlier. The top's SRAM
clock pins were held off the tree and joined the tap nearest to the read
registers' mean arrival. The top tree was built with a skew bound of 25 ps
in place of 50.

============================================  ===========  ===========
figure, slow corner                           r08          r09
============================================  ===========  ===========
word register, partition level (routed)       207 to 211   219 to 229
word staging, partition level (routed)        206 to 215   260 to 267
top registers, latest (insertion, late)       340.9 ps     390.6 ps
SRAM clock pins, mid                          259 to 297   336 to 366
clk_tx across the levels, slow / fast         161.8/121.7  131.0/93.9
hold cells at the top                                      6,547
============================================  ===========  ===========

Each change missed. The designed word tree was 15 ps slower than the stock
one after routing, and the staging registers followed it. The SRAM taps were
chosen on estimated arrivals, 40 ps later than the routed ones, so the SRAMs
landed behind the registers. The tighter bound made the top tree later. The
spread across the levels fell to 131 ps only because the top moved later,
and the top's insertion failed by 41 ps.

Of the 6,547 hold cells at the top, 5,515 sit on the 2,048 in_data inputs,
about 2.7 an input: their minimum input delay of 0 ps counts from the mean
arrival, and the input registers landed at the mean. This set the change
for the shaper inputs in r10.

All three changes were reverted. No layout picture was kept.
