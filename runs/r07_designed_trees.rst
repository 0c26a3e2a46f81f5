r07: designed clock trees at both levels
========================================

First of three attempts at the clk_tx budget of the specification (Clock
tree), on a working state of the flow after commit a22c73e that no commit
rebuilds; the procedure is described here and was then taken out of the
flow.

The flow built every tree itself. Sinks were grouped by halving the longer
side of their spread until a group fitted a leaf (32 registers), a buffer
stood at each group's centre, and the buffers were grouped the same way up
to a root cell at the centre of its loads. Root nets ran on a wide rule
(0.12 um on M4 and M5 in the partition, 0.288 um on M6 and M7 at the top).
The partition branch at the top had two BUFx24 stages. The aim was three
cell stages in the partition and four at the top.

==============================================  ===============  ===============
figure, slow corner                             r06 (stock tree)  r07
==============================================  ===============  ===============
partition clk_tx registers, partition level     219 to 258 ps    242 to 292 ps
partition word register, partition level        245 to 249 ps    276 to 287 ps
top registers, global route                     (370, routed)    482 to 688 ps
partition clk_tx pins, global route             (283, routed)    361 to 405 ps
top cells after the clock step                  44,040 (final)   55,379
==============================================  ===============  ===============

Two causes showed in the stage delays. The word register's clock passes the
divider flop, an inverter and the clock mux (115 ps from the pin in the
partition), so the designed clk_tx tree had to wait for it behind four root
delay cells, and the partition landed later than the stock tree did. At the
top the wide rule bought nothing: sign-off's extraction of r06 gave the
partition branch's centre net 3,983 ohm and 44 fF against the flow's
1,481 ohm and 63 fF, the figures of a minimum-width wire, and the layout
tool's own estimates priced the long root wires the same way. The top's
registers spread over 200 ps and hold repair added 11,000 cells.

The designed trees were taken out, and every wide rule with them, so that the
flow's timing of the long clock wires agrees with sign-off's.

No layout picture was kept: the run was judged on the clock reports of the
clock and global route steps and stopped there.
