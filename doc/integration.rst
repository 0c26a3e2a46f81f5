===================
Integration notes
===================

The serializer is delivered as one hard macro, ``dac_serializer``, 381.02 by
546.48 um, to be placed beside the four DAC macros with its
east edge toward them. It contains the sixteen corner-turn SRAMs and four
copies of the channel partition ``dac_channel``, stacked along its east edge. The shaper
and the management bridge connect on the west edge. The ports and registers
are specified in the interface specification, and the design in the
specification.

Views
=====

.. list-table::
   :header-rows: 1

   * - view
     - ``dac_serializer``
     - ``dac_channel``
   * - routed database
     - yes
     - yes
   * - GDS
     - merged, with the partitions and SRAMs
     - yes
   * - LEF abstract
     - pins on M4 and M6, supply on M8 and M9, no M7 obstruction over the
       reserved bands
     - pins on M4, supply on M5, obstructions M1 to M5
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
   * - netlist
     - Verilog, partitions as instances
     - Verilog
   * - SPEF
     - one extraction, written for each corner
     - the same
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Every view is built by make from a clean checkout: ``make LEVEL=dac_channel
views`` writes the partition's under ``build/dac_channel/views`` and ``make
LEVEL=dac_serializer handoff`` the top's under ``build/dac_serializer/views``.
The kit has one set of extraction rules, so the SPEF of every corner holds
the same parasitics. Each corner's Liberty is
written in a timing session of its own, from constraints that put no driving
cell on the clock port, so that one corner's clock-to-output does not enter
another corner's view. The SRAM model has a typical view only, so every arc
of the top's Liberty that passes an SRAM is an estimate.

Pin orders
==========

Signal pins on the west and east edges are on M4. Each list runs from south
to north.

Top west edge
-------------

.. list-table::
   :header-rows: 1

   * - position
     - ports
     - layer, smallest spacing
   * - south end
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to
       ``scan_in[39]``, ``scan_out[0]`` to ``scan_out[39]``
     - M4, 0.192 um
   * - middle, about 394 um across the bank rows
     - ``in_data``, pin 8q+i of the field carries ``in_data[256i+q]``
       (q = 0 to 255, i = 0 to 7), with ``tx_rst_n``, ``in_valid`` and
       ``in_start`` between q = 127 and q = 128
     - M4, 0.192 um
   * - mid-height
     - ``clk_tx``
     - M6
   * - north end
     - ``cfg_rst_n``, ``cfg_clk``, AXI ports
     - M4, 0.192 um

The eight lanes' copies of each bit stand side by side, so each bit's 8-way
write rotation is local to its eight pins. The shaper bus must arrive in this
order.

Top east edge
-------------

Partition n (``u_channel0`` south to ``u_channel3`` north) stands 16.848 um
inside the east edge, with 10.8 um channels between partitions. Each port of
``dac<n>_data`` and ``dac<n>_clk`` is driven by a buffer (BUFx4) in the channel
east of the partitions, placed in the row of its partition pin, and lies on the
same M4 track as that pin. The four groups have the same buffer and wire
positions, so the word clocks stay matched. The order within each group is
that of the partition's east edge.

Partition edges
---------------

The partition is divided into four bands of 31.32 um, band p for sub-lane p,
with band 0 at the south.

.. list-table::
   :header-rows: 1

   * - edge
     - position
     - ports
   * - east
     - band p
     - ``dac_data[248p]`` to ``dac_data[248p+247]``, at least 0.096 um apart
   * - east
     - mid-height (62.64 um)
     - ``dac_clk``
   * - west
     - band p
     - ``row_data``, pin 8b+k of the band carries ``row_data[64k+16p+b]``
       (b = 0 to 15, k = 0 to 7), at least 0.192 um apart
   * - west
     - mid-height
     - ``clk_tx``, ``tx_rst``, ``word_sync``, ``row_valid``, ``row_first``,
       ``row_rotate``, ``cfg_scale``, ``cfg_offset``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

Each band takes the sixteen bits of its sub-lane from all eight banks, side
by side, and drives its 248 DAC bits straight east. ``dac_clk`` lies in the
gap between bands 1 and 2, away from the data pins.

DAC timing view
===============

The DAC retimer needs 1.6 ns setup and 0.25 ns hold at its pins, relative to
the word clock at its pin. The top's constraints state this as an output
delay of 1,600 ps maximum and -250 ps minimum on ``dac<n>_data`` against a
generated clock ``clk_dac<n>`` at the port ``dac<n>_clk``.

The word register launches a word at the edge where clk_dac rises, one core
cycle after the forwarded edge, and the DAC samples it at the next forwarded
edge, three core cycles after launch.

.. list-table::
   :header-rows: 1

   * - figure
     - ps
   * - word clock period
     - 3,555.6
   * - earliest data change after a forwarded edge (hold)
     - 250
   * - latest data change after a forwarded edge (3,555.6 - 1,600)
     - 1,955.6
   * - data change after a forwarded edge, planned
     - near 900 (one core cycle of 888.9 plus the difference of the two
       clock paths)
   * - hold margin, planned
     - about 650
   * - setup margin, planned
     - about 1,050

Both paths start at the partition's clock entry. The forwarded clock leaves
from its divider flop, and the data from the word register on clk_dac, whose
divider is tapped at the same point, so their difference stays within the
clock skew budget. The margins are at the serializer's pins. Any difference
in delay between the data and clock routes from those pins to the DAC's pins
moves the data change by that amount, and must stay within the margins.

The spread of the four forwarded word clocks at their ports is held within
the specification's limit at both corners (specification, Clock tree). The
words of one block leave on all four channels in the same word slot.

Clocks at the boundary
======================

``clk_tx`` comes from the transmit PLL to the middle of the west edge, on
M6. The shaper's input delay (interface specification, Top ports) is
counted from the mean clk_tx arrival at the top's flops (planned 320 ps after
the port), so the shaper must launch from a clock delivered with that
latency. The Liberty view gives the
resulting setup and hold of the shaper inputs against the ``clk_tx`` pin.

``cfg_clk`` is clk_cfg, forwarded from the clk_cfg tree at the insertion
delay of the AXI registers. The management bridge must run on ``cfg_clk``,
and the AXI budgets are counted against it at its pin. The bridge must be
reset with ``cfg_rst_n``.

No false path or clock group may be set among clk_tx, clk_cfg and the word
clocks at the chip level either, because all are harmonics of clk_tx with a
fixed phase.

Routing reservation
===================

The block leaves one third of the M7 tracks free for the chip's receive-side
buses, as narrow bands spread over the whole width. A band is a routing
blockage inside the block and appears free in the LEF. Between bands, the
grid drops its vias from M8 to M6, so every M6 strap is fed at both ends of
each span (finding R10).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - M7 direction and pitch
     - vertical, 0.064 um
   * - period
     - 192 tracks (12.288 um)
   * - power via columns
     - 8.192 um from the west edge, then every period
   * - reserved band, centred between two via columns
     - 67 tracks (4.288 um)
   * - bands over the width of 381.02 um
     - 30, 2,010 of 5,954 tracks (33.8%)

The bands cover the whole height of the block, over the partitions too. The
chip's buses must use only the bands, on M7, and cross the block north to
south.

Power
=====

The partition's supply pins are its M5 straps (VDD and VSS), which the top
meets from M6 at every crossing. The top's supply is an M8 and M9 mesh fed
from the chip's bumps, which the analysis takes as voltage sources on M9.
M7 carries only the via stacks between the bands.

The block's static drop limit, and its split between the top and the
partition, are given in the specification (Power grid). The drop is counted
from the bumps, and the chip's own drop up to the bumps is outside it.

Scan
====

``scan_in[7:0]`` and ``scan_out[7:0]`` are the top's own chains.
``scan_in[8+8n+j]`` and ``scan_out[8+8n+j]`` (j = 0 to 7) are chain j of
``u_channel<n>``, wired straight to the partition. In shift mode
(``test_mode`` and ``scan_en`` high) scan_clk at 100 MHz reaches every flop
and the dividers are bypassed. The longest chain has about 1,000 flops.

Shift leaves the phase counters and dividers at scanned values, so both
resets must be applied after every shift, as at power-up, before the
functional mode is used.

Bring-up
========

At power-up both resets are asserted with clk_tx running, and ``test_mode``
and ``scan_en`` low. Both are then released, in either order. The clocks
start in phase, and the DAC first samples idle words. The CHANNEL registers
are written next, and blocks can then be sent, each beginning with
``in_start``. A resync is not needed after such a start.
