r08: stock trees of SLVT clock cells, no delay at the partition's root
=====================================================================

Second attempt at the clk_tx budget, on a working state after commit
a22c73e that no commit rebuilds. Commit a174d3c holds its settings together
with the later changes of run r10.

Every clock cell became SLVT: the tree buffers, the divider flops, their
inverters and clock muxes, and the cells of the partition branch. The
partition's tree no longer waits at its root for the word register; only the
word staging registers do, behind delay cells on their own leaves. The
partition branch lost its leaf stage (four cells after the root mux) and its
wide rule.

Own checks on the routed layouts of both levels (mid of early and late
arrival with 5% derates, slow corner):

============================================  ===========  ===========
figure                                        r06          r08
============================================  ===========  ===========
top registers, latest (insertion, late)       394.1 ps     340.9 ps
partition clk_tx pins (flow, late)            283 ps       240 ps
top registers, mid                            332 to 394   280 to 318
SRAM clock pins, mid                                       259 to 297
partition registers but staging, mid                      356 to 370
word staging registers, mid                                up to 421
clk_tx across the levels, slow / fast         165.6/104.7  161.8/121.7
partition utilization                         55.5%        57.0%
============================================  ===========  ===========

The top's insertion now passes with 9 ps to spare. The spread across the
levels is set by two groups: the SRAM clock pins, which the tree builder
clocks 20 to 40 ps ahead of the registers, at the bottom, and the word
staging registers, which wait for the word register about 50 ps behind the
rest of the partition, at the top. The partition's utilization rose because
every port that met a buffer or inverter of the netlist got a port buffer of
its own (1,026); the rule was narrowed for r10.
