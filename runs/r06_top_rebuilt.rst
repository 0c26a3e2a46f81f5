r06: the committed top and the project's own checks
===================================================

The top was rebuilt with the flow of commit b39e4f1 (the closure round's
settings with the ``cfg_clk`` fix), eight threads, about 5.5 minutes from
the clock tree on. The partition was not rebuilt: it is the layout of r03
and r04.

==============================  ===============  =========
figure                          dac_serializer   limit
==============================  ===============  =========
cells                           44,040
die                             381.02 x 546.48
setup WNS, SS (flow)            +15.0 ps         0
hold WNS (flow)                 +2.7 ps          0
SLVT share                      29.2%            35%
router DRC                      0
==============================  ===============  =========

``signoff run --only structure,equiv,rtl`` passes on this layout (7, 6 and 6
items), so the ``cfg_clk`` loop of r05 is gone.

``make checks`` on the final databases of both levels::

   clock-arrival            pass
   check-flat-timing        fail
   check-clock-skew         fail
   check-insertion-delay    fail
   check-word-clocks        pass
   check-slvt-share         pass
   check-partition-area     pass
   check-dividers           pass
   check-scan-shift         pass
   check-reset-x            pass

==========================================  ==============  =======
figure (own checks, SS unless stated)       measured        limit
==========================================  ==============  =======
clk_tx insertion, top flops                 394.1 ps        350 ps
clk_tx insertion, partition flops           534.2 ps        595 ps
clk_cfg insertion                           336.5 ps        420 ps
clk_dac insertion                           524.9 ps        714 ps
clk_tx skew in each partition               39.2 ps         80 ps
clk_dac skew in each partition              3.7 ps          80 ps
clk_tx skew across the levels, SS / FF      165.6 / 104.7   100 ps
clk_cfg to clk_tx crossing pairs, worst     50.6 ps         100 ps
clk_tx to clk_dac crossing pairs, worst     -11.2 ps        100 ps
word clock spread, SS / FF (late)           7.6 / 6.7 ps    50 ps
partition utilization                       55.5%           56%
channels between partitions                 10.8 um         12 um
scan chains shifted                         40 of 40
==========================================  ==============  =======

The top insertion and the skew across the levels fail together. The
partition's flops sit 170 to 210 ps behind its clk_tx pin, so with the top
registers at 350 ps or less the partitions' input registers land more than
100 ps after the read registers that feed them. Closing both needs a
shorter partition tree or fewer cell stages in the branch to the partition
pins; neither was tried at sign-off.

Flat timing fails on port paths only (setup -107.6 ps, hold -71.6 ps at SS
in the functional mode, hold -157.7 ps at SS in shift mode), while register
to register paths across the levels have +57.9 ps setup and +15.6 ps hold
at SS. In a flat session the mean clock arrival that the port budgets count
from is taken over both levels' registers, which moves the budgets by about
100 ps; the cause of the remaining difference is not found.

``signoff run --only slack,electrical,ir`` on this layout::

   OPEN  electrical   10 of 13 items passed
           fail slew/func/SS: 2 pins over; worst hold39069/Y 0.3253 ns (at most 0.32)
           fail port_buffers: 3 ports meet logic with no buffer or pad between:
           axi_arvalid, axi_wdata[0], axi_wstrb[0]
   OPEN  slack        35 of 42 items passed
           fail hold/func/FF: -0.031528 ns, u_corner_turn.row_data[86] to
           u_channel0/row_data[86]; 361 of 15375 endpoints miss
           fail output_hold/shift/FF: -0.019522 ns, u_axi_regfile.read_data[25] to axi_rdata[25]
   figures: setup_slack_ns=0.00576 hold_slack_ns=-0.031528 ir_drop_pct=2.2858

The static drop is 2.29% (16.0 mV) against the top's 2.5%, with each
partition counted at its own 20.4 mW, so the straps over the partitions
closed the drop of r05. Setup passes at +5.8 ps. The shift-mode hold from
the register file to ``config_shadow`` no longer fails. Hold into the
partitions at FF got worse (-31.5 ps against -10.6 in r05): the top's
shorter tree moved its read registers earlier against the partitions'
input registers, and the hold repair at the top sees those registers only
through the partition's view.

Not run on this layout: the whole sign-off, DRC and LVS of the denser grid.
