r13: closure rebuild after release 1.0
======================================

Both levels were built again from commits 515ac3c and b08b4ac with eight
layout threads (``make LEVEL=dac_serializer finish``, which builds the
partition first), then put through the own checks (``make checks``), the
partition's whole sign-off and the top's ``signoff run --only
slack,electrical``. The layouts are those of the last of three builds, each
made after reading the previous one.

![Routed top level, run r13](images/r13_dac_serializer.png)

Causes and fixes
----------------

The port buffer rule counted no register pin as logic, so ``tx_rst_n``,
``cfg_rst_n`` and ``scan_in[7]`` met their synchronizers' reset pins and a
chain's scan input with no buffer (r12). Inputs that meet a register pin
other than D now get a port buffer, eight more on the partition and sixteen
more at the top.

The top's core tree took two fixed delay cells at its root, which landed its
latest register at 345.5 ps in r11 and 372.3 ps in r12. The clock step now
adds delay cells while the latest register stays within 348 ps on its own
estimate. The first build showed that the comparison read no arrivals at all,
because the constraints set a variable of the same name, and four cells went
in (fixed before the second build). In the second and third builds the tree
landed at 324.5 ps with no cells and took one SLVT cell::

   core tree: latest register at 324.5 ps with no delay cells, aim 348.0 ps
   core tree: 1 delay cells at the root (BUFx12_ASAP7_75t_SL), latest register at 343.6 ps

The first build also gave 912 shaper inputs two or three hold cells. The
global route stage had found the inputs 38 ps short of hold after the clock
step had left them padded to 10 ps. The constraints pick the register
nearest the mean clock arrival as the reference of the port budgets when
they are read, and the stages after the tree read them before any wire was
estimated, so they picked another register. On the global route database
of the first build, read before and after the wires were estimated::

   A: core_clock -clock clk_tx -reference_pin _000000000002f43a_p_Pin
   u_input_port.entry_data[1407]$_DFF_P_/D   219.82  214.54   -5.28 (VIOLATED)
   B: core_clock -clock clk_tx -reference_pin _000000000002bb84_p_Pin
   u_input_port.entry_data[1407]$_DFF_P_/D   219.82  237.95   18.14 (MET)

Those stages now read the constraints again once their wires are estimated.
The second build still gave 30 inputs a second cell: 11 from the hold fixes
of the clock step's setup repair, which ran before the pads went in, and 19
from the shift-mode stage, whose aim of 30 ps the largest pad could not
reach, although the shaper inputs' hold is the same in both modes (11.2 ps
shift, 11.7 ps functional at FF on the routed database). The clock step
now pads before setup repair, the shift-mode stage keeps the pads as sized,
and the pads and their nets are kept from every repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r12
     - r13
   * - ports without a buffer (sign-off, electrical)
     - 0
     - 3
     - 0
   * - top setup slack, sign-off, SS
     - 0 ps
     - +92.7
     - +33.4
   * - top hold slack, sign-off, worst corner and mode
     - 0 ps
     - +1.1
     - +4.5
   * - top clk_tx insertion, latest
     - 350 ps
     - 372.3
     - 341.1
   * - clk_cfg to clk_tx crossing pairs, SS
     - 100 ps
     - 113.8
     - 79.3
   * - flat hold, shift mode, FF
     - 0 ps
     - -5.2
     - +8.7
   * - shaper inputs with two hold cells
     - 0
     - 110
     - 0 (2,046 cells, two inputs need none)
   * - clk_tx spread across the levels, SS / FF
     - 100 ps
     - 143.1 / 111.9
     - 177.0 / 131.2
   * - partition setup / hold slack, sign-off
     - 0 ps
     - +37.8 / +13.5
     - +51.0 / +12.4
   * - placed cells, partition / top
     -
     - 35,372 / 44,189
     - 35,302 / 44,410

The top's worst setup path now runs from ``in_start`` through its port
buffer and a hold cell that hold repair put on the input, into
``u_input_port.write_count[2]``::

   in_start (in)                                  0.7265
   port_buffer_53/Y (BUFx4_ASAP7_75t_L)           0.7646
   hold46907/Y (HB2xp67_ASAP7_75t_L)              0.8385
   u_input_port.write_count[2]$_DFFE_PP_/D        1.1007
   slack (MET)                                    0.0334

Sign-off
--------

The partition passed every check but its record, which compared the new
setup slack with r11's::

   FAIL  record       13 of 14 items passed
           fail setup_slack_ns: 0.050975, recorded as 0.0325 (within 0.0178)
   SIGNOFF FAIL dac_channel (not signed off): 27 passed; failed: record

Its slack figures were recorded again with ``--only slack --record``. At
the top::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row dac_serializer:electrical: remove the row
   PASS  slack        42 of 42 items passed
   figures: period_ns=0.88889 setup_slack_ns=0.033379 hold_slack_ns=0.00452

The port buffers pass, and the stale pending row was removed.

Own checks
----------

::

   check-flat-timing        pass
   check-clock-skew         fail
   check-insertion-delay    pass
   skew: slow: clk_tx across the levels, skew 177.0 ps against 100 (27639 flops, arrival 252.0 to 429.0)
   skew: slow: clk_cfg to clk_tx: 83 flop pairs, largest capture minus launch 79.3 ps against 100
   skew: fast: clk_tx across the levels, skew 131.2 ps against 100 (27639 flops, arrival 166.2 to 297.5)
   insertion: slow: clk_tx top flops insertion delay from the clk_tx port 341.1 ps latest, 303.7 ps mean

Every other own check passed. The earlier core tree widens the spread
across the levels, which stays open: the top's registers must stay within
350 ps while the partitions' staging registers land at 429 ps.

Not run on these layouts: the top's DRC, LVS, gate simulations, drop
analysis and record, which the release run r15 covers on the same commit's
flow. The views are still written from constraints read before the wires
are extracted. Whether that moves any arc of the views was not checked.
