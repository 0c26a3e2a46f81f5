r05: first whole sign-off of the top
====================================

The sign-off command ran whole on ``dac_serializer`` (67 minutes, eight
jobs), with the partition's passing run r04 beside it. The layout was the
first build of the closure round that followed r03: the DAC port buffers
and the denser grid were in, made by a working state of the top's settings
between commits c892fa5 and ab9eb1b, so this layout is not rebuilt by any
commit. Its figures stand for that layout only; run r06 is the committed
one.

::

   FAIL  structure    2 of 6 items passed
           fail loop: 1 combinational loops not listed: (clkbuf_leaf_1_port_buffer_45_net)
           fail drivers: 1 nets with drivers that can fight: cfg_clk
   FAIL  equiv        4 of 7 items passed
           fail outputs: 1 of 4014 outputs differ from the synthesised netlist: cfg_clk
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed2, seed3: Assertion failed in
           ...u_gearbox.flush_apart
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.9681 % (at most 2.5), 27.8 mV at u_channel1
   OPEN  slack        38 of 42 items passed
           fail hold/func/FF: -0.010588 ns, u_corner_turn.row_data[2027] to u_channel3/row_data[491]
           fail hold/shift/SS: -0.036977 ns, u_axi_regfile.channel_offset[55] to u_config_shadow.cfg_offset[55]
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_arvalid, axi_wstrb[0]
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL dac_serializer (not signed off): 19 passed; failed: gatesim,
            equiv, rtl, structure, clocks, levels; open: ir, slack, electrical

The bench, coverage, mutants, crossings, DRC, LVS, routing, placement,
macros, grid, power, corners, constraints and exceptions passed. ``clocks``
and ``levels`` failed only because their pending rows had nothing left to
cover (the divider clock slew and the partition's run both pass); the rows
were removed.

Causes and fixes:

* The loop came from the clock tree step, which moved the ``cfg_clk`` port
  onto a leaf of the clk_cfg tree and left the port buffer driving the tree
  root from that leaf. The buffer's input now moves to the leaf and the port
  stays on the buffer (commit b39e4f1); structure, equiv and rtl pass on the
  rebuilt top (r06).
* The gate simulations started from random states, and the partition's
  registered reset stays random for three edges at the top, so RTL and bench
  assertions fired before any reset had acted. The top bench now switches
  assertions on only after the power-up reset (commit 919ce9e). Every run
  passes from three random starts in both simulators on the RTL; no whole
  run has repeated the gate simulations.
* The drop now sits at the partitions, each counted at its own run's
  20.4 mW. The grid of r06 adds M6 and M8 straps over them.
* Hold into the partitions at FF and shift-mode hold at the register file
  are open; both are listed in ``signoff/pending``.

Power of the top was 242.7 mW at the workload (four partitions at 20.4 mW
each and the SRAMs at 3 mW each included). Setup slack was +67.8 ps.
