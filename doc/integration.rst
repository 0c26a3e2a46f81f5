===================
Integration notes
===================

The serializer is delivered as one hard macro, ``dac_serializer``, 381.024 by
546.480 um. It is placed unrotated beside the four DAC macros, with its east
edge toward them. The shaper bus, the resets, the clocks, the AXI4-Lite bus
of the management bridge and the scan pins enter on the west edge. The four
DAC buses, each with its forwarded word clock, leave on the east edge. No
signal pin stands on the north or south edge. The ports and registers are
specified in the interface specification, and the design in the
specification. These notes describe release 2.1, which lays out both levels
of release 2.0 again with spare cells and a clk_tx distribution landed on
the routes, and keeps the function, outline, pins and pin orders of release
2.0 (and of release 1.3). The Release 2.1 section gives the figures of run
r35, which builds and signs off release 2.1 from a clean checkout; the
Release 2.0 section those of run r30. The sections after them were written
for releases 1.3 and 1.2, with the figures of runs r25 and r20. They hold
for releases 2.0 and 2.1 where they describe the outline, the pins, the pin
orders, the clocks at the ports, the resets and the DAC interface, and not
where they describe the layout inside the outline, the spare cells or the
changes of 1.2 and 1.3.

Release 2.1
===========

Release 2.1 keeps the function of release 2.0, ID 0x4453_0003 included, and
its outline, ports, pin orders and the pins and arcs of the DAC timing view.
It is a layout release: both levels are laid out again from the same RTL
with spare cells, and the top's clk_tx distribution is landed on the routes
so that its figures keep margin for a metal-only change (specification,
Clock tree, Release 2.1 budget). It drops into the place of release 2.0
with no change to the chip's wiring. Figures are those of run r35, the
sign-off of release 2.1 from a clean checkout, against run r30.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0 (r30)
     - release 2.1 (r35)
   * - power at TT on the workload, partition
     - 14.77 mW
     - 14.78 mW
   * - power at TT on the workload, top with partitions and SRAMs
     - 224.47 mW
     - 219.31 mW
   * - static drop, worst rail, partition / top
     - 0.44% / 1.66%
     - 0.44% / 1.66%
   * - cell area, partition / top
     - 4,937.3 / 6,047.0 um2
     - 4,949.2 / 5,730.1 um2
   * - partition utilization in the same outline
     - 53.4%
     - 53.5%
   * - spare cells
     - none
     - 66 in each partition in 3 clusters, 110 at the top in 5 (tie
       cells not counted)
   * - clk_tx insertion to the top's registers, SS
     - 345.2 ps
     - 334.2 ps
   * - clk_cfg insertion, SS
     - 245.7 ps
     - 296.1 ps
   * - clk_tx spread across the levels, SS / FF
     - 84.9 / 72.3 ps
     - 85.0 / 77.4 ps
   * - word clock spread at ``dac<n>_clk``, SS / FF
     - 4.0 / 3.5 ps
     - 3.5 / 3.0 ps

What changes for the chip:

* Netlists, SPEF, Liberty values and GDS are new at both levels; the LEF
  abstracts and pin orders are compared below.
* clk_cfg lands about 50 ps later than in release 2.0 (its insertion at
  296.1 against 245.7 ps at SS), with the register file on a tap of the
  core tree 10 ps ahead of the core clock registers' mean. The AXI ports
  are timed against the ``cfg_clk`` output, which follows the register
  file's tree, and the top's sign-off meets their constraints in both
  modes; the chip's timing of the management bridge must be run again on
  the new views.
* Spare cells: 110 at the top in five clusters and 66 in each partition in
  three, each cluster with four scan flops (specification, Spare cells of
  release 2.1). ``make spare-map`` lists every spare cell with its cluster,
  kind and place. A metal-only change that takes a spare flop routes its
  clock from the nearest leaf of its domain and leaves it out of scan; the
  change's own sign-off then checks the clock figures again.
* The shaper inputs keep one hold cell each behind the HB3xp67 port buffer;
  the ports' timing budgets are those of release 2.0.
* New test patterns are needed for the new netlists, as for release 2.0.

Views of release 2.1
--------------------

The views of run r35 were compared with those of release 2.0 as ``make
release-2.0`` rebuilt them from the same checkout (run r34):

.. list-table:: Views of release 2.1 against release 2.0 (runs r35 and r34)
   :header-rows: 1

   * - view
     - partition
     - top
   * - LEF abstract
     - byte-equal
     - byte-equal
   * - pin order
     - every pin row equal
     - every pin row equal
   * - Liberty, SS, TT and FF (and shift mode at the top)
     - the same 1,553 pins, directions and 2,097 arcs at every corner, new
       values
     - the same 6,209 pins, directions and 8,315 arcs (8,316 in shift
       mode) at every corner, new values
   * - DAC timing view
     -
     - the same constraints (``dac_route.sdc`` equal); the window moved by
       under 2.5 ps

Release 2.0
===========

Release 2.0 keeps the function of release 1.3, ID 0x4453_0003 included, and
is laid out again at both levels from the RTL with clock gates in the
partition (specification, Power). Its outline, ports, pin orders and the
pins and arcs of the DAC timing view are those of release 1.3, so it drops
into the place of release 1.3 with no change to the chip's wiring. The
figures below are those of run r30, the sign-off of release 2.0 from a clean
checkout.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (r25)
     - release 2.0 (r30)
   * - power at TT on the workload, partition
     - 20.0 mW
     - 14.77 mW
   * - power at TT on the workload, top with partitions and SRAMs
     - 242.4 mW
     - 224.47 mW
   * - static drop, worst rail, partition / top
     - 0.25% / 2.24%
     - 0.44% / 1.66%
   * - cell area, partition / top
     - 5,092.8 / 5,792.8 um2
     - 4,937.3 / 6,047.0 um2
   * - partition utilization in the same outline
     - 55.1%
     - 53.4%
   * - clock gates
     - none
     - 22 in each partition (ICGx4_ASAP7_75t_SL behind the ``clock_gate``
       wrapper), none at the top
   * - spare cells
     - 45 in each partition, 87 left at the top
     - none
   * - response registers (``axi_rresp[1]``, ``axi_bresp[1]``)
     - spare flops outside scan
     - ordinary scan flops in the top's clk_cfg chain

The chip's power budget can take the lower figures. The drop figures hold
for the same bump plan as before (Power).

Scan and test
-------------

Every clock gate has ``scan_en`` as its test enable, so every gate is open
in shift and the chains shift on ``scan_clk`` through the gates. In capture
(``test_mode`` high, ``scan_en`` low) the gates follow their functional
enables. The gate latches are not scan cells, and a stuck-at fault on an
enable shows as a register that loads too often or never. ``scan_en`` is not
timed against the gates' latches when it changes between shift and capture,
as it is not against the scan flops' own select, so the tester must hold it
steady for a scan clock period around each change. Release 2.0 needs its
own test patterns: its netlist differs from release 1.3's in every cell,
and the two response registers are now in a chain, so they need no mask. The
project has no pattern generator, so none of this was run.

Views of release 2.0
--------------------

Both levels were laid out again, so the netlists, SPEF, Liberty values and
GDS of release 2.0 are new. The views were compared with those of release
1.3, which run r31 rebuilt from the same checkout's sources:

.. list-table:: Views of release 2.0 against release 1.3 (runs r30 and r31)
   :header-rows: 1

   * - view
     - partition
     - top
   * - LEF abstract
     - byte-equal
     - byte-equal
   * - pin order
     - every pin row equal
     - every pin row equal
   * - Liberty, SS, TT and FF
     - new values
     - the same pins, directions and arcs at every corner, new values
   * - DAC timing view
     -
     - the same constraints; the window moved by under 2 ps

Release 1.3
===========

Release 1.3 changes two things at the AXI4-Lite ports, both in the top
alone: an access to a byte address of 0x20 to 0xFF responds SLVERR, and the
ID register reads revision 3. The partition, its layout and its views are
those of release 1.2. The top is release 1.2's routed layout with 18 of its
105 spare cells connected by new wires and vias. No cell was added,
removed, moved or resized, and the base layers, fill included, are those of
release 1.2 (specification, Engineering change 1.3).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (revision 2)
     - release 1.3 (revision 3)
   * - ID (address 0x00)
     - 0x4453_0002
     - 0x4453_0003
   * - response to an access of 0x00 to 0x1F
     - OKAY
     - OKAY
   * - response to an access of 0x20 to 0xFF
     - OKAY, reads 0, writes ignored
     - SLVERR (``2'b10``), reads 0, writes ignored
   * - ``axi_rresp``, ``axi_bresp`` while the valid output is low
     - 00
     - 00
   * - ``axi_rresp[1]``, ``axi_bresp[1]`` in the views
     - tied low (a constant in the netlist and Liberty)
     - driven by a clk_cfg register through a NOR2x1 and the port buffer,
       with a timing arc from the clock in each Liberty view
   * - DAC codes, latency, throughput, every other register
     - as release 1.2
     - as release 1.2

A management bridge that checks ``axi_rresp`` and ``axi_bresp`` sees
SLVERR only for addresses that no register answers. Software that probes
addresses above 0x1F must accept the error. The two response registers
have no reset, but their codes reach the ports only together with the valid
output, so no port is unknown after reset.

Views of release 1.3
--------------------

Each view of release 1.3 was compared with the same file of release 1.2,
byte for byte, and where they differ, line by line.

.. list-table:: Views of release 1.3 against release 1.2
   :header-rows: 1

   * - view
     - partition
     - top
   * - LEF abstract
     - the file of release 1.2
     - byte-equal
   * - Liberty, functional and shift modes, SS, TT and FF
     - the files of release 1.2
     - changed: ``axi_rresp[1]`` and ``axi_bresp[1]`` lose their constant
       and gain a clocked arc, and other values move with the changed
       wires
   * - SPEF, SS, TT and FF
     - the files of release 1.2
     - changed
   * - netlist
     - the file of release 1.2
     - changed, with the same ports
   * - SDC, functional and shift modes
     - the files of release 1.2
     - byte-equal
   * - pin order
     - the file of release 1.2
     - differs only in its first line, which names the source DEF
       (``build/dac_serializer/metal/final.def``). Every pin row is
       byte-equal.
   * - DAC timing view, table and chip-level constraints
     -
     - differ only in the lines that name their inputs (the database and
       SPEF of release 1.3). Every figure and command is byte-equal.
   * - GDS
     - the file of release 1.2
     - changed in its wires and vias; its cells, their places and the fill
       are those of release 1.2 (the sign-off's frozen check, base layers)
   * - DEF and database
     - the files of release 1.2
     - changed: the same components, places and fill, and the nets that the
       frozen check counts as rerouted

Scan
----

The two response registers are not in a scan chain: the top keeps its eight
chains of release 1.2. In shift mode clk_cfg runs from ``scan_clk``, so the
two registers load unknown values, and test patterns must treat them as
unknown sources and mask ``axi_rresp[1]`` and ``axi_bresp[1]``. Read data
bit 0 of the register file now captures 1 after a read handshake of
address 0, where release 1.2 captured 0. Test patterns made for release 1.2
therefore do not fit release 1.3 and must be made again from its netlist.
The stuck-at faults of the 18 connected spare cells are not observed by
scan.

Spare cells left
----------------

.. list-table:: Spare cells of the top after release 1.3 (``eco/spare_map.txt``)
   :header-rows: 1

   * - cluster
     - used
     - left
   * - ``regfile``
     - 9
     - 6, no SDFHx1, BUFx2, INVx2, NOR2x1 or AOI22x1
   * - ``input``
     - 8
     - 7, no SDFHx1, INVx2, NAND2x1, NOR2x1 or OAI22x1
   * - ``read``
     - 1
     - 14
   * - ``channel0`` to ``channel3``
     - 0
     - 15 each

The partition's 45 spare cells in each copy are all left. The clusters on
the west strip have no spare flop left, so a further metal-only change that
needs a register near the AXI ports or the shaper inputs must take it from
the ``read`` or a ``channel`` cluster, about 200 to 270 um away.

Release 1.2
===========

Release 1.2 changes two things that are seen at the ports. The codes on
``dac<n>_data`` become offset binary, and the ID register reads revision 2.
Both are made as an engineering change on the routed layouts of release 1.1
(run r17), which keeps the ports, pins, pin orders, outline, placement and
clock tree of both levels (specification, Engineering change 1.2). Scaling,
rounding, clipping, word order, offsets, latency and throughput are those of
release 1.1.

Release 1.2 is one hand-off of both levels. Its top is built and timed with
the partition views of release 1.2, its sign-off configuration reads them,
and its GDS holds the partition layout of release 1.2. A top of one release
must not be combined with the partition views or GDS of the other.

Codes and ID
------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (revision 1)
     - release 1.2 (revision 2)
   * - code of a sample y (-128 to 127) on ``dac<n>_data``
     - two's complement, 0x80 to 0x7F
     - offset binary y + 128, 0x00 to 0xFF
   * - idle code
     - 0x00
     - 0x80
   * - idle word
     - 124 codes of 0x00
     - 124 codes of 0x80
   * - ID (address 0x00)
     - 0x4453_0001
     - 0x4453_0002

The offset binary code is the two's complement code with bit 7 inverted, which
is the format that the DAC retimer takes. Bits 31:16 of ID (0x4453) identify
the block, and bits 15:0 hold the revision, which is 2 for the offset binary
codes of release 1.2 and 1 for the two's complement codes of release 1.1
(interface specification, Sample formats and Registers).

What the DAC sees
-----------------

The word register has no reset. Its content, and with it ``dac<n>_data``, is
unknown from power-up until the first word edge after the resets, which is
the first edge where the phase becomes 0 after the hold ends. While both
resets are asserted (the hold), the word clocks stop low, so the DAC takes no
word and keeps the last word it took. What it took just before the clocks
stopped is not specified.
The first word that the DAC takes after the hold is an idle word of 124 codes
of 0x80, at the first rising edge of ``dac<n>_clk``, three core cycles after
the word register's first edge (interface specification, Resets). A tx reset
alone keeps the word clocks running and sends idle words within two word
clock periods.

Spare cells
-----------

The change also places spare cells, with which a later change can be made in
the metal layers alone. They stand in clusters of 15 LVT cells: two each of
INVx2, BUFx2, NAND2x1 and NOR2x1, and one each of AOI21x1, AOI22x1, OAI21x1,
OAI22x1, AO22x1 (a 2:1 multiplexer with an inverter on its select), SDFHx1
and TIELOx1 (specification, Spare cells). The TIELOx1 ties every input of its
cluster low, the clock, scan enable and scan input of the flop included, and
every output is left open. The spare cells and each cluster's tie net are
marked dont_touch. A spare cell is named ``spare_<region>_<cell>_<n>``
(``spare_regfile_NAND2x1_1``), a cluster's tie cell ``spare_<region>_tie``
and its net ``spare_<region>_tie_net``.

.. list-table:: Spare clusters, run r20
   :header-rows: 1

   * - level
     - region
     - anchor x (um)
     - anchor y (um)
     - cells
     - area (um2)
   * - top
     - ``regfile``, beside ``axi_regfile``
     - 197.434
     - 268.380
     - 15
     - 1.68
   * - top
     - ``input``, beside the shaper input registers
     - 15.890
     - 272.328
     - 15
     - 1.68
   * - top
     - ``read``, east of the SRAMs of set B
     - 218.592
     - 263.357
     - 15
     - 1.68
   * - top
     - ``channel0``, west of ``u_channel0``
     - 284.256
     - 69.120
     - 15
     - 1.68
   * - top
     - ``channel1``, west of ``u_channel1``
     - 284.256
     - 205.200
     - 15
     - 1.68
   * - top
     - ``channel2``, west of ``u_channel2``
     - 284.256
     - 341.280
     - 15
     - 1.68
   * - top
     - ``channel3``, west of ``u_channel3``
     - 284.256
     - 477.360
     - 15
     - 1.68
   * - partition
     - ``gearbox``, beside the gearbox buffers
     - 48.331
     - 62.888
     - 15
     - 1.68
   * - partition
     - ``scaler``, beside the scale, round and clip register
     - 28.808
     - 62.518
     - 15
     - 1.68
   * - partition
     - ``word``, beside the word register
     - 71.771
     - 62.810
     - 15
     - 1.68

An anchor is the point of a row nearest the centre of its region's cells,
clear of macros. For ``read`` the centre is moved to the east edge of the
SRAMs, and for ``channel<n>`` it is the middle of the partition's west edge.
Every cell of a cluster stands within 3 um of its anchor. The partition's
anchors are in partition coordinates, and its three clusters repeat in each
of the four copies. Since every copy is placed unrotated at x = 286.416 um and
y = 6.480 + 136.08n um, the clusters of ``u_channel<n>`` stand at these
points of the top:

.. list-table:: Partition clusters in top coordinates, run r20
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - ``gearbox``
     - 334.747
     - 69.368 + 136.08n
   * - ``scaler``
     - 315.224
     - 68.998 + 136.08n
   * - ``word``
     - 358.187
     - 69.290 + 136.08n

Each partition copy holds 45 spare cells (5.03 um2) and the top 105
(11.74 um2), which makes 285 cells and 31.86 um2 in all. The 19 spare flops,
three in each copy and seven at the top, have their clock tied low and belong
to no clock tree and no scan chain. A chip-level clock or scan check must
count them apart, as the project's own clock and flat timing checks do.

Layout changes
--------------

.. list-table:: Cells of release 1.1 (run r17) and release 1.2 (run r20)
   :header-rows: 1

   * - figure
     - partition, r17
     - partition, r20
     - top, r17
     - top, r20
   * - standard cells
     - 35,011
     - 35,173
     - 46,298
     - 46,406
   * - flops
     - 6,809
     - 6,812
     - 4,486
     - 4,493
   * - cell area (um2)
     - 5,080.9
     - 5,092.8
     - 5,780.8
     - 5,792.8
   * - utilization
     - 54.9%
     - 55.1%
     - 33.9%
     - 33.9%
   * - SLVT share
     - 4.9%
     - 4.9%
     - 27.4%
     - 27.3%

In each partition copy the 124 word register flops that carry bit 7 of a code
now take the staging register's QN directly, where release 1.1 took it
through an inverter, so the patch adds and removes no cell. The partition
gains its 45 spare cells and 117 hold cells (HB1xp67) from the repair of
shift-mode hold on the staging-to-word paths. At the top, 10 new gates make
bits 0 and 1 of the ``axi_rdata`` register, and 12 cells of the old cones are
removed (seven gates and five repair inverters). With the 105 spare cells and
5 shift-mode hold cells, the top gains 108 cells. No remaining cell of
release 1.1 has moved at either level.

In the partition, the VDD rails west of the first VDD strap were fed from one
end only, and clock leaf buffers of release 1.1 stand on several of those
rail ends. The change therefore lays 230 stubs on M4, one under the strap's
via stack on every VDD rail, from the first VDD strap (x = 6.828 um) out to
x = 1.306 um, 5.52 um each and 1,270 um in all. Each stub is tied down to its
rail by two vias (x = 1.404 and 4.068 um), 460 in all. The 331 signal and
clock nets near the stubs were routed again, 19 partition clock nets among
them, with the same pins. The stubs lie inside the partition's M4
obstruction, so its abstract does not change. The partition's static drop
falls from 0.497% in run r17 to 0.246% in run r20 (Power).

Views of both releases
----------------------

Each view of release 1.2 was compared with the same file of release 1.1 (run
r17), byte for byte, and where they differ, line by line.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1

   * - view
     - partition
     - top
   * - LEF abstract
     - byte-equal
     - byte-equal
   * - Liberty, functional mode, SS, TT and FF
     - changed in timing values, with the same pins and arc types
     - changed in timing values, with the same pins and arc types
   * - Liberty, shift mode, SS and FF
     - changed in timing values, with the same pins and arc types
     - changed in timing values, with the same pins and arc types
   * - SPEF, SS, TT and FF
     - changed
     - changed
   * - netlist
     - changed, with the same ports
     - changed, with the same ports
   * - SDC, functional and shift modes, and the copies without driving cells
       (``views.sdc``, ``views_shift.sdc``)
     - byte-equal
     - byte-equal
   * - pin order
     - differs only in its first line, which names the source DEF
       (``build/dac_channel/final.def`` in release 1.1,
       ``build/dac_channel/eco/final.def`` in release 1.2). Every pin row is
       byte-equal.
     - differs only in its first line, which names the source DEF
       (``build/dac_serializer/final.def`` in release 1.1,
       ``build/dac_serializer/eco/final.def`` in release 1.2). Every pin row
       is byte-equal.
   * - DAC timing view, table (``dac_serializer.dac_timing.txt``)
     -
     - changed. Its first line and its inputs name the database, SPEF and
       partition Liberty of release 1.2, and the window figures move by
       0.2 ps at most (DAC timing view).
   * - DAC timing view, chip-level constraints
       (``dac_serializer.dac_route.sdc``)
     -
     - its first line names the database of release 1.2, and its comment
       lines hold the new window. Every command line is byte-equal.
   * - GDS
     - changed, with the same outline, pin shapes and pin labels
     - changed, with the same outline, pin shapes and pin labels
   * - DEF and database
     - changed. The DEF has the same die area and PINS section.
     - changed. The DEF has the same die area, PINS and BLOCKAGES sections.

The partition's LEF abstract is byte-equal to that of release 1.1, and its
GDS has the same outline (77.76 by 125.28 um), the same 1,551 signal pin
shapes and labels on M4, and the same supply pin shapes and labels on M5. A
GDS file holds the date on which it was written, so the GDS files were
compared by the top cell's bounding box and boundary and by every pin shape
and label, not byte for byte. The top's GDS keeps its 6,207 signal pins on M4
and its supply pins on M9 in the same way. Beside the views, the partition's
database checksum (``dac_channel.sum``) and the timing session logs differ
too, and are not part of the hand-off.

Outline
=======

Data flows west to east. The sixteen corner-turn SRAMs (``fakeram7_64x256``,
33.25 by 46.8 um) stand in two columns of eight, set A at x = 110.16 um and
set B at x = 183.168 um, with bank k of each set in row k. The four copies of
the channel partition ``dac_channel`` (77.76 by 125.28 um) are stacked along
the east edge, 16.848 um inside it, with 10.8 um channels between them. The
strip east of the partitions holds one buffer for each DAC port.

.. list-table::
   :header-rows: 1

   * - instance
     - channel
     - origin (um)
     - orientation
     - ports
   * - ``u_channel0``
     - XI
     - 286.416, 6.480
     - N
     - ``dac0_data``, ``dac0_clk``
   * - ``u_channel1``
     - XQ
     - 286.416, 142.560
     - N
     - ``dac1_data``, ``dac1_clk``
   * - ``u_channel2``
     - YI
     - 286.416, 278.640
     - N
     - ``dac2_data``, ``dac2_clk``
   * - ``u_channel3``
     - YQ
     - 286.416, 414.720
     - N
     - ``dac3_data``, ``dac3_clk``

Views
=====

Every view is generated by make from a checkout, and no generated view is
committed. The views of release 1.2 come from the stages of the engineering
change. ``make LEVEL=dac_channel eco`` writes the partition's layout and
views, ``make LEVEL=dac_serializer eco`` the top's layout, and ``make
eco-handoff`` the top's views, the pin orders and the DAC timing view. ``make
signoff`` runs all three after it has rebuilt release 1.1, whose views ``make
handoff`` still writes under ``dac_channel/views`` and
``dac_serializer/views``. Paths are under ``build/``.

.. list-table:: Views of the top, release 1.2
   :header-rows: 1

   * - view
     - file
     - written by
   * - LEF abstract
     - ``dac_serializer/eco/views/dac_serializer.lef``
     - ``make eco-handoff``
   * - Liberty, functional mode, SS, TT and FF
     - ``dac_serializer/eco/views/dac_serializer_slow.lib``,
       ``dac_serializer_typical.lib``, ``dac_serializer_fast.lib``
     - ``make eco-handoff``
   * - Liberty, shift mode, SS and FF
     - ``dac_serializer/eco/views/dac_serializer_shift_slow.lib``,
       ``dac_serializer_shift_fast.lib``
     - ``make eco-handoff``
   * - SPEF
     - ``dac_serializer/eco/views/dac_serializer_slow.spef``,
       ``dac_serializer_typical.spef``, ``dac_serializer_fast.spef``
     - ``make eco-handoff``
   * - netlist, partitions as instances
     - ``dac_serializer/eco/views/dac_serializer.v``
     - ``make eco-handoff``
   * - SDC, functional and shift modes
     - ``dac_serializer/eco/views/dac_serializer.func.sdc``,
       ``dac_serializer.shift.sdc``
     - ``make eco-handoff``
   * - pin order
     - ``dac_serializer/eco/views/dac_serializer.pins.txt``
     - ``make pin-order``, run by ``make eco-handoff``
   * - DAC timing view
     - ``dac_serializer/eco/views/dac_serializer.dac_timing.txt``,
       ``dac_serializer.dac_route.sdc``
     - ``make dac-timing``, run by ``make eco-handoff``
   * - GDS, merged with the partitions of release 1.2
     - ``dac_serializer/eco/final.gds``
     - ``make LEVEL=dac_serializer eco``
   * - DEF and database
     - ``dac_serializer/eco/final.def``, ``dac_serializer/eco/10_finish.odb``
     - ``make LEVEL=dac_serializer eco``

.. list-table:: Views of the partition, release 1.2
   :header-rows: 1

   * - view
     - file
     - written by
   * - LEF abstract
     - ``dac_channel/eco/views/dac_channel.lef``
     - ``make LEVEL=dac_channel eco``
   * - Liberty, functional mode, SS, TT and FF
     - ``dac_channel/eco/views/dac_channel_slow.lib``,
       ``dac_channel_typical.lib``, ``dac_channel_fast.lib``
     - ``make LEVEL=dac_channel eco``
   * - Liberty, shift mode, SS and FF
     - ``dac_channel/eco/views/dac_channel_shift_slow.lib``,
       ``dac_channel_shift_fast.lib``
     - ``make LEVEL=dac_channel eco``
   * - SPEF
     - ``dac_channel/eco/views/dac_channel_slow.spef``,
       ``dac_channel_typical.spef``, ``dac_channel_fast.spef``
     - ``make LEVEL=dac_channel eco``
   * - netlist
     - ``dac_channel/eco/views/dac_channel.v``
     - ``make LEVEL=dac_channel eco``
   * - SDC, functional and shift modes
     - ``dac_channel/eco/views/dac_channel.func.sdc``,
       ``dac_channel.shift.sdc``
     - ``make LEVEL=dac_channel eco``
   * - pin order
     - ``dac_channel/eco/views/dac_channel.pins.txt``
     - ``make pin-order``, run by ``make eco-handoff``
   * - GDS, DEF and database
     - ``dac_channel/eco/final.gds``, ``dac_channel/eco/final.def``,
       ``dac_channel/eco/10_finish.odb``
     - ``make LEVEL=dac_channel eco``

The database ``10_finish.odb`` of each level's change is a link to the last
stage's database, ``12_eco_hold.odb``.

The abstracts, Liberty, SPEF and netlists are written by the same script
from the routed database with freshly extracted wires. Each corner's Liberty
is written in a timing session of its own, from a copy of the level's
constraints without their driving cells (``views.sdc`` and
``views_shift.sdc`` beside the views). One corner's clock-to-output therefore
does not enter another corner's view, and no driver delay is counted in any
arc. The functional views keep the setup and hold arcs of ``scan_in`` and
the clock-to-output arcs of ``scan_out``, which the functional constraints
time at 10% of the core cycle. The shift-mode views time the level with
scan_clk on its clock pin and the dividers bypassed, and add the word
register, which is then clocked through the divider bypass. The SRAM model
has a typical view only, so every arc of the top's Liberty that passes
through an SRAM is an estimate.

The abstracts obstruct every layer that the level uses over its whole
outline. The top's signal pins are on M4, and its supply pins ``VDD`` and
``VSS`` are its M9 straps. Its obstructions cover M1 to M9, but M7 is
obstructed only in the 31 strips between the reserved bands (Routing
reservation). The
partition's signal pins are on M4, its supply pins are its M5 straps, and its
obstructions cover M1 to M5.

The kit has no layout for the SRAM, so ``final.gds`` of the top holds
``fakeram7_64x256`` as an empty cell, which the chip's own SRAM layout must
replace.

Pin orders
==========

The pin files list every pin of a level, one a line, with its edge, rank,
name, direction, layer and offset. The rank counts from 0 along each edge.
The offset is that of the pin's centre in um, from the south end of the west
and east edges and from the west end of the south and north edges. Supply
pins are listed with the edge ``core`` and no offset. The files are written
from each level's ``final.def`` by ``make pin-order``.

``make check-pin-order`` reads both pin files, both final DEFs and the
partition's abstract. It fails unless every pin file matches the rows it
regenerates from its layout, the abstract's pins stand where the partition
layout has them (layer, and centre within 1.5 nm), and both layouts keep the
orders stated in the rules of the sections below. Band edges are reported by
the check, not enforced. ``make check-pin-order-selftest`` runs the check on
a copy of the top's file in which lanes 0 and 1 of ``in_data`` bit 0 trade
places, and so do ``dac2_data`` bits 247 and 248, and passes only when the
check reports both swaps and the difference from the layout. On the layouts
of release 1.2 (run r20) the check passes, and the self-test's report holds
both swaps and the difference from the layout. For release 1.2, ``make
eco-checks`` runs the check on the pin files and layouts under ``eco/``.

Top west edge
-------------

The west edge holds 2,235 pins, all on M4, at least 0.24 um apart (0.24 or
0.288 um). The ``in_data`` field runs over the whole edge. Its lower half
(bits q = 0 to 127 of every lane) and upper half (q = 128 to 255) are split
by 187 control pins, which stand at mid-height.

.. list-table::
   :header-rows: 1

   * - ranks
     - offset (um)
     - pins
   * - 0 to 1023
     - 1.116 to 250.332
     - ``in_data``, q = 0 to 127
   * - 1024 to 1028
     - 250.572 to 251.532
     - ``clk_tx``, ``tx_rst_n``, ``cfg_rst_n``, ``in_valid``, ``in_start``
   * - 1029
     - 251.772
     - ``cfg_clk``
   * - 1030 to 1127
     - 252.012 to 275.676
     - the 98 AXI pins, in the order of the list below
   * - 1128 to 1130
     - 275.916 to 276.396
     - ``scan_clk``, ``scan_en``, ``test_mode``
   * - 1131 to 1170
     - 276.636 to 286.140
     - ``scan_in[0]`` to ``scan_in[39]``
   * - 1171 to 1210
     - 286.380 to 295.884
     - ``scan_out[0]`` to ``scan_out[39]``
   * - 1211 to 2234
     - 296.124 to 545.340
     - ``in_data``, q = 128 to 255

The AXI pins run from south to north as follows:

* ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[0]`` to ``axi_awaddr[7]``
* ``axi_wvalid``, ``axi_wready``, ``axi_wdata[0]`` to ``axi_wdata[31]``,
  ``axi_wstrb[0]`` to ``axi_wstrb[3]``
* ``axi_bvalid``, ``axi_bready``, ``axi_bresp[0]``, ``axi_bresp[1]``
* ``axi_arvalid``, ``axi_arready``, ``axi_araddr[0]`` to ``axi_araddr[7]``
* ``axi_rvalid``, ``axi_rready``, ``axi_rdata[0]`` to ``axi_rdata[31]``,
  ``axi_rresp[0]``, ``axi_rresp[1]``

Counting only the ``in_data`` pins from the south, pin 8q+i of the field
carries ``in_data[256i+q]``, bit q of lane i (q = 0 to 255, i = 0 to 7). The
eight lanes' copies of each bit therefore stand side by side, and each bit's
8-way write rotation is local to its eight pins. The shaper bus must arrive
in this order. The check holds the field to this order, ``tx_rst_n``,
``in_valid`` and ``in_start`` between field pins 1023 and 1024, every west
pin to M4, and every two west pins to at least 0.192 um apart.

Top east edge
-------------

The east edge holds 3,972 pins on M4, in four groups of 993, channel 0 at the
south. Group n lies in front of ``u_channel<n>`` and spans the offsets
7.068 + 136.08n to 131.196 + 136.08n um. Within a group the pins are 0.096 or
0.144 um apart, and the groups are 11.952 um apart.

.. list-table::
   :header-rows: 1

   * - ranks
     - pins
     - offset (um)
   * - 993n to 993n+495
     - ``dac<n>_data[0]`` to ``dac<n>_data[495]``
     - 7.068 + 136.08n to 68.988 + 136.08n
   * - 993n+496
     - ``dac<n>_clk``
     - 69.132 + 136.08n
   * - 993n+497 to 993n+992
     - ``dac<n>_data[496]`` to ``dac<n>_data[991]``
     - 69.276 + 136.08n to 131.196 + 136.08n

Each port is driven by a buffer (BUFx4) in the strip east of the
partitions, placed in the row of its partition pin, and lies on the same M4
track as that pin. The four groups have the same buffer and wire positions,
so the word clocks stay matched. The check holds the edge to this order, to
M4, to at least 0.096 um between pins and to within 1.5 nm of the offset of
each port's partition pin.

Partition edges
---------------

The partition is divided into four bands of 31.32 um, band p for sub-lane p,
band 0 at the south. Every signal pin is on M4.

.. list-table::
   :header-rows: 1

   * - edge
     - ranks
     - offset (um)
     - pins
   * - east
     - 0 to 495
     - 0.588 to 62.508
     - ``dac_data[0]`` to ``dac_data[495]``
   * - east
     - 496
     - 62.652
     - ``dac_clk``
   * - east
     - 497 to 992
     - 62.796 to 124.716
     - ``dac_data[496]`` to ``dac_data[991]``
   * - west
     - 0 to 127
     - 0.636 to 30.684
     - ``row_data``, band 0
   * - west
     - 128 to 255
     - 31.932 to 59.244
     - ``row_data``, band 1
   * - west
     - 256 to 301
     - 59.532 to 65.772
     - the 46 controls: ``clk_tx``, ``tx_rst``, ``word_sync``,
       ``row_valid``, ``row_first``, ``row_rotate[0]`` to ``[2]``,
       ``cfg_scale[0]`` to ``[3]``, ``cfg_offset[0]`` to ``[15]``,
       ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
   * - west
     - 302 to 429
     - 66.060 to 93.324
     - ``row_data``, band 2
   * - west
     - 430 to 557
     - 94.572 to 124.668
     - ``row_data``, band 3

Band p of the east edge carries ``dac_data[248p]`` to ``dac_data[248p+247]``,
the 248 DAC bits of its sub-lane, and ``dac_clk`` stands at mid-height
(62.64 um). Bits 246, 247, 744 and 745 stand up to 0.18 um past their band
edges. The east pins are 0.096 or 0.144 um apart.

On the west edge, pin 8b+k of band p carries ``row_data[64k+16p+b]``
(b = 0 to 15, k = 0 to 7). Each band thus takes the sixteen bits of its
sub-lane from all eight banks, side by side, and drives its 248 DAC bits
straight east. The ``row_data`` pins are at least 0.192 um apart and the
controls at least 0.096 um.

The check holds the east edge to this order, ``dac_clk`` to within 0.5 um of
mid-height and the pins to at least 0.096 um apart. On the west edge it holds
the ``row_data`` field to the rule above and to at least 0.192 um, every
control between field pins 255 and 256, and every west pin to M4 and at
least 0.096 um.

DAC timing view
===============

The DAC retimer needs 1.6 ns setup and 0.25 ns hold at its pins, relative to
the word clock at its pin. The top's constraints state this as an output
delay of 1,600 ps maximum and -250 ps minimum on ``dac<n>_data`` against a
generated clock ``clk_dac<n>`` at the port ``dac<n>_clk``.

The word register launches a word at the edge where clk_dac rises, one core
cycle after the forwarded edge, and the DAC samples it at the next forwarded
edge, three core cycles after launch. With a word clock period of 3,555.6 ps,
the retimer's setup and hold leave data changes from 250 ps to 1,955.6 ps
after a forwarded edge. The launch one core cycle (888.9 ps) after that edge
lands the change near 900 ps.

The measured window below is that of run r20, in the functional mode at the
serializer's pins, with 5% OCV and the common clock path credited. The
margins are measured from the ends of the allowed window. The slacks are the
margins less the clock uncertainty of the constraints (8 ps for hold and
106.7 ps for setup).

.. list-table:: Data change after the rising edge of ``dac<n>_clk``, run r20 (ps)
   :header-rows: 1

   * - corner
     - channel
     - earliest
     - latest
     - hold margin
     - setup margin
     - hold slack
     - setup slack
   * - SS
     - 0
     - 902.1
     - 1,028.8
     - 652.1
     - 926.8
     - 644.1
     - 820.1
   * - SS
     - 1
     - 901.9
     - 1,028.1
     - 651.9
     - 927.5
     - 643.9
     - 820.8
   * - SS
     - 2
     - 901.6
     - 1,028.1
     - 651.6
     - 927.4
     - 643.6
     - 820.7
   * - SS
     - 3
     - 902.3
     - 1,028.2
     - 652.3
     - 927.3
     - 644.3
     - 820.6
   * - FF
     - 0
     - 908.7
     - 978.8
     - 658.7
     - 976.8
     - 650.7
     - 870.1
   * - FF
     - 1
     - 908.6
     - 978.5
     - 658.6
     - 977.1
     - 650.6
     - 870.4
   * - FF
     - 2
     - 908.2
     - 978.5
     - 658.2
     - 977.0
     - 650.2
     - 870.4
   * - FF
     - 3
     - 908.8
     - 978.5
     - 658.8
     - 977.0
     - 650.8
     - 870.4

Both paths start at the partition's clock entry. The forwarded clock leaves
from its divider flop, and the data from the word register on clk_dac, whose
divider is tapped at the same point, so the earliest change stays between
901.6 and 908.8 ps at both corners and on all four channels. Any difference
in delay between the data and clock routes from the serializer's pins to the
DAC's pins moves the data change by that amount. The slacks allow the data
route to be at most 643.6 ps faster or 820.1 ps slower than the word clock
route, on every channel at both corners. Routes matched to within 643.6 ps
either way are therefore safe.

Against release 1.1 (run r17), every figure of the table moves by 0.2 ps at
most. The earliest change comes up to 0.2 ps sooner, and the allowed route
mismatch narrows from 643.8 to 643.6 ps on the fast side and widens from
820.0 to 820.1 ps on the slow side.

``dac_serializer.dac_timing.txt`` holds the table with the earliest and
latest bit of each channel. ``dac_serializer.dac_route.sdc`` holds the
chip-level constraints of the same budget. It generates each word clock at
the serializer's ``dac<n>_clk`` pin and again at the retimer's clock pin, so
that the routes of both data and clock count, and it places the retimer's
setup and hold as output delays at the retimer's data pins. These output
delays are left out where the retimer's own timing view holds them. Before it
is read, the chip's constraints must set, for each channel n of 0 to 3,
``dac_clock_source(n)`` to the serializer's ``clk_tx`` pin,
``dac_forwarded_clock(n)`` to its ``dac<n>_clk`` pin, ``dac_clock_pin(n)``
to the retimer's word clock pin and ``dac_data_pins(n)`` to the retimer's
data pins, bit b fed from ``dac<n>_data[b]``. ``dac_master_clock`` must name
the chip's clock on the ``clk_tx`` pin, and that clock must be propagated,
because the word clocks take their latency from it through the serializer's
timing view.

The serializer's Liberty shows ``dac<n>_data`` as an arc from ``clk_tx``,
because the word register clock is divided inside the partition. Both the
top's constraints and ``dac_serializer.dac_route.sdc`` therefore carry a
multicycle of 3 from clk_tx to the DAC data, with its reason written beside
it. The top's testbench asserts that each word changes only at the core
clock edge one cycle after a rising edge of its ``dac<n>_clk``, and the
divider-phase simulation proves the phase. The words of one block leave on
all four channels in the same word slot.

Clocks at the boundary
======================

Integration drives ``clk_tx`` and ``scan_clk``. The block drives ``cfg_clk``
and ``dac0_clk`` to ``dac3_clk``. All are harmonics of clk_tx with a fixed
phase, so no false path or clock group may be set among clk_tx, clk_cfg and
the word clocks at the chip level either. Arrivals below are counted from
the clk_tx edge at the ``clk_tx`` pin. The mid arrival is the mean of the
early and late arrival.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - frequency
     - pin position
   * - ``clk_tx``
     - in
     - clk_tx, from the transmit PLL
     - 1,125 MHz
     - west edge, 250.572 um, M4
   * - ``scan_clk``
     - in
     - scan_clk, shift mode only
     - 100 MHz
     - west edge, 275.916 um, M4
   * - ``cfg_clk``
     - out
     - clk_cfg to the management bridge
     - 562.5 MHz
     - west edge, 251.772 um, M4
   * - ``dac<n>_clk``
     - out
     - forwarded word clock of channel n
     - 281.25 MHz
     - east edge, 69.132 + 136.08n um, M4

clk_tx
------

.. list-table:: clk_tx arrivals at the top's registers, run r20 (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - latest late arrival at the top's registers (limit 350)
     - 339.5
     - 230.7
   * - mean late arrival at the top's registers
     - 324.2
     - 211.6
   * - mean mid arrival at the top's registers
     - 302.4
     - 197.7
   * - mid arrival at the shaper input registers
     - 300 to 310
     - 192 to 203
   * - mid arrival at the other top registers and SRAM clock pins
     - 291 to 317
     - 190 to 216

The latest arrival meets the specification's 350 ps.

The shaper's input delays (400 ps maximum, 0 ps minimum, interface
specification, Top ports) count from the clk_tx edge at the top register
nearest the mean mid arrival of the top's registers. The shaper must launch
from a clock delivered with that latency, and integration must keep the data
at ``in_valid``, ``in_start`` and ``in_data`` within the window that these
delays leave. The Liberty view gives the resulting setup and hold of the
shaper inputs against the ``clk_tx`` pin.

The shaper input registers have a tree of their own, which hangs from the
root clock mux behind three delay cells. It lands them at the mean of the
top's other registers, with no lead. In run r20 their mean mid arrival is
305.1 ps against 300.0 ps for the other registers at SS, and 197.2 ps
against 198.2 ps at FF. Many registers therefore lie next to the mean (55
within 0.1 ps of it at SS and 120 at FF), and the register that is named as
the reference depends on rounding. The clock arrival records, which hold
arrivals to 0.01 ps, name ``u_corner_turn.row_data[1667]`` at SS and
``u_input_port.entry_data[601]`` at FF. The flat timing check names
``u_corner_turn.row_data[1485]`` at SS and, at FF, the clock pin of the SRAM
of set B, bank 5 (``u_corner_turn.gen_set[1].gen_bank[5].u_bank.u_sram``).
Each of these lands within 0.1 ps of the mean (302.4 ps at SS and 197.7 ps
at FF), so the shaper can take the mean as the reference latency. In run r17
the records named ``u_input_port.entry_data[1211]`` and ``[401]``, and the
top's clk_tx arrivals have moved by 0.4 ps at most since.

Because the inputs' minimum delay counts from the mean at which their
registers land, each ``in_data`` port has a hold cell (HB3xp67, instances
``port_buffer_hold_*``) as its port buffer, and a pad (``hold_input_*``)
behind it where that buffer is short. The table counts the hold cells on
each input by origin, as the pads and the cells of hold repair, and leaves
the port buffer out. No input has more than one.

.. list-table:: Hold cells on the ``in_data`` inputs, port buffer left out, run r20
   :header-rows: 1

   * - hold cells an input
     - inputs
   * - one pad (``hold_input_*``)
     - 1,715
   * - one cell from hold repair
     - 26
   * - none
     - 307

Slew and timing repair also put one or two cells on 484 of the inputs. On
277 of them one of these cells is an HB1xp67, which is counted as a repair
buffer, not as a hold cell. These counts are the same as in run r17.

cfg_clk
-------

``cfg_clk`` is clk_cfg, taken through its port buffer from a leaf of the
register file's tree. It rises at the clk_tx edges where the phase becomes 0
and 2 (specification, Phase counter and dividers). The management bridge must run on ``cfg_clk`` and be reset
with ``cfg_rst_n``. The AXI budgets (900 ps input and output delay) are
counted against ``cfg_clk`` at its pin. In shift mode ``cfg_clk`` carries
scan_clk through the bypassed divider.

.. list-table:: clk_cfg arrivals (ps)
   :header-rows: 1

   * - point
     - run
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``cfg_clk`` pin
     - r17, carried over
     - 264.4
     - 306.1
     - 164.6
     - 189.7
   * - register file, mid arrival
     - r20
     - 240 to 244
     -
     - 152 to 157
     -

The ``cfg_clk`` pin arrival comes from a timing session of run r17 that is
not part of the build (Basis of the figures) and was not repeated on release
1.2, so the figure is carried over. It is expected unchanged, because the
change kept the top's placement and clock tree. Every clock net of the top,
``cfg_clk`` and the register file leaf that feeds its port buffer
(``clknet_leaf_0_port_buffer_51_net``) included, has the same pins and wires
in the DEF of run r20 as in that of run r17, and the register file's clk_cfg
arrivals moved by 0.07 to 0.22 ps.

Word clocks
-----------

Each ``dac<n>_clk`` is the forwarded word clock of ``u_channel<n>``, wired
straight from the partition's ``dac_clk`` through its port buffer. It rises
at the clk_tx edges where the phase becomes 3.

.. list-table:: Word clock arrivals at the pins, run r20 (ps)
   :header-rows: 1

   * - pin
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``dac0_clk``
     - 457.6
     - 521.0
     - 287.4
     - 327.6
   * - ``dac1_clk``
     - 457.8
     - 521.3
     - 287.6
     - 327.8
   * - ``dac2_clk``
     - 457.8
     - 521.4
     - 287.7
     - 327.9
   * - ``dac3_clk``
     - 455.4
     - 518.7
     - 285.6
     - 325.6
   * - spread
     - 2.4
     - 2.7
     - 2.1
     - 2.3

The four word clocks leave their pins within 2.7 ps of each other at SS and
2.3 ps at FF (late arrivals), against the specification's 50 ps. Against run
r17 every word clock arrives 0.5 to 0.6 ps later at SS and 0.3 ps later at
FF, all four alike.

Partition clocks
----------------

Inside each partition one clk_tx tree reaches all registers, the word
staging registers included, through five buffer levels from the partition's
``clk_tx`` pin, in clusters of up to 64 flops within 80 um. The word register
captures the staging registers on clk_dac. The staging registers never load
at a word clock edge or at the core edge after one, so the partition's
functional constraints (``dac_channel.func.sdc``) check their hold into the
word register two core cycles after the capture edge. The reason is written
beside the exception, and setup stays single-cycle. A chip-level timing run
that reads the partition's netlist instead of its Liberty view must carry
the same multicycle, as the project's flat timing check does.

.. list-table:: Partition register arrivals, mid arrival, run r20 (ps)
   :header-rows: 1

   * - registers
     - SS
     - FF
   * - clk_tx registers, staging registers included
     - 360 to 368
     - 251 to 260
   * - word register (clk_dac)
     - 419 to 424
     - 285 to 290

The change kept the partition's clock tree. Its 19 clock nets near the west
stubs were routed again with the same pins, and no partition flop's arrival
moved by more than 1.3 ps against run r17.

Routing reservation
===================

The block leaves one third of the M7 tracks free for the chip's receive-side
buses, as narrow bands spread over the whole width. Between bands, the grid
drops its vias from M8 to M6, so every M6 strap is fed at both ends of each
span (design review, finding R10). Each band is a routing blockage on M7 in
the block's DEF, over the whole height of the block, the partitions
included. The LEF abstract shows the bands free: its M7 obstruction is
written as the 31 strips between them, while every other layer is obstructed
over the whole outline.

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
   * - band k (k = 0 to 29)
     - x = 12.144 + 12.288k to 16.432 + 12.288k um, full height
   * - bands over the width of 381.024 um
     - 30, 2,010 of 5,954 tracks (33.8%)

The chip's buses must use only the bands, on M7, and cross the block north to
south.

Power
=====

The top's supply pins are its M9 straps. M9 runs vertically with one 2 um
strap of each rail every 20 um (``VDD`` at x = 15.54 + 20k um, ``VSS`` at
x = 5.54 + 20k um), and M8 runs horizontally with one 2 um strap of each
rail every 10 um. Below them, the grid has M1 and M2 rails and M5 and M6
straps of each rail every 5.4 um. M7 carries only the via stacks from M8 to
M6, in the columns between the reserved bands. The partition's supply pins
are its M5 straps (``VDD`` and ``VSS``, 0.216 um wide, one of each rail every
5.4 um), which the top meets from M6 at every crossing. Releases 1.2 and 1.3
also have 230 VDD stubs on M4 at the partition's west edge, which feed the
ends of its VDD rails west of the first strap (Release 1.2, Layout changes).
Release 2.0 has no stubs.

The drop analysis feeds the M9 straps from the chip's bumps, taken as
voltage sources. Each bump stands over one strap of its rail and feeds it at
three points 6 um apart along the strap, under its 16 um pad. The chip's
bump plan must put a bump of each rail at these points, or the drop figures
below do not hold.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - bumps
   * - ``VDD``
     - 15.54 + 40i (i = 0 to 8)
     - 25 + 50j (j = 0 to 10)
     - 99
   * - ``VSS``
     - 25.54 + 40i (i = 0 to 8)
     - 50 + 50j (j = 0 to 9)
     - 90

The specification's static drop of 3% a rail is shared out between the
levels, since their drops add (specification, Power grid). The drop is
counted from the bumps, and the chip's own drop up to the bumps is outside
it. The analysis assumes 3 mW for each SRAM, and takes the activity of the
rest from the sustained workload of the testbench.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - measured, worst rail
     - run
   * - top, release 2.0
     - 2.5%
     - 1.66%
     - r30
   * - partition, release 2.0
     - 0.5%
     - 0.44%
     - r30
   * - top, release 1.3
     - 2.5%
     - 2.24% (``VDD``, 15.7 mV)
     - r25
   * - partition, releases 1.2 and 1.3
     - 0.5%
     - 0.246% (``VDD``, 1.72 mV), 0.240% (``VSS``, 1.68 mV)
     - r20, r25

The partition's drop was 0.497% (``VDD``) in release 1.1 (run r17), 0.25%
with the stubs of releases 1.2 and 1.3, and is 0.44% in release 2.0, which
has no stubs and draws less power. The top's drop falls with the
partitions' power, from 2.24% in release 1.3 to 1.66% in release 2.0.

Reset sequencing
================

``tx_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is
asserted at once and released through a synchronizer in every domain it
enters, so release needs no timing against any clock. The constraints
require only that an assertion reaches the synchronizers within one core
cycle of the pin. The flops behind the synchronizers are reset
synchronously, so clk_tx must run while a reset is asserted. Each reset must
be asserted for at least one clk_tx cycle, which gives its whole effect: the
assertion clears the synchronizer at once, and its output stays low for two
edges of its clock after the release. The testbench holds both resets for 16
core cycles or more at power-up and 20 after scan shift; shorter holds have not
been simulated.

The outcome of each reset alone and of both is given in the interface
specification (Resets). The points that concern integration are these:

* After a tx reset, the shaper must start a new block with ``in_start``. The
  first entry taken is the one presented between edges k+2 and k+3, where k
  is the first clk_tx edge at which the synchronizer sees ``tx_rst_n`` high.
* The AXI ready and valid outputs fall at the assertion of ``cfg_rst_n``,
  without a clock edge. The first handshake after the release is at clk_cfg
  edge k'+4, where k' is the first clk_cfg edge at which the synchronizer sees
  ``cfg_rst_n`` high. A transfer open at the assertion gets no response, so
  the bridge must be reset with ``cfg_rst_n``.
* While both resets are asserted, ``cfg_clk`` and every ``dac<n>_clk`` stop
  low. After the release the DAC first samples an idle word (124 codes of
  0x80), three core cycles after the word register's first edge. Until that
  edge the word register, which has no reset, holds an unknown word (Release
  1.2, What the DAC sees).

Scan
====

In shift mode (``test_mode`` and ``scan_en`` high) scan_clk at 100 MHz
reaches every flop through the root clock mux, and the dividers are
bypassed. Both pins are held low in functional mode. Partition chains are
wired straight from the top's pins to the partition.

.. list-table:: Chains of run r20
   :header-rows: 1

   * - pins
     - chain
     - clock in functional mode
     - flops
   * - ``scan_in[j]``, ``scan_out[j]`` (j = 0 to 6)
     - top chain j
     - clk_tx
     - 622 or 623
   * - ``scan_in[7]``, ``scan_out[7]``
     - top chain 7
     - clk_cfg
     - 120
   * - ``scan_in[8+8n+j]``, ``scan_out[8+8n+j]`` (j = 0 to 6)
     - chain j of ``u_channel<n>``
     - clk_tx
     - 831
   * - ``scan_in[15+8n]``, ``scan_out[15+8n]``
     - chain 7 of ``u_channel<n>``, the word register
     - clk_dac
     - 992

The longest chain has 992 flops. The order of every chain, with the flops
whose output holds the complement of the shifted bit, is written by the scan stitch stage
to ``build/dac_serializer/scan_chains.txt`` and
``build/dac_channel/scan_chains.txt``. The engineering change stitches no
flop, so it copies both files unchanged to ``eco/`` beside its layouts, and
the chains of release 1.2 are those of release 1.1. In shift mode every data
input and output of the top is budgeted at 30% of the scan_clk period
(3,000 ps) from the mean scan_clk arrival at the top's registers.

Shift leaves the phase counters and dividers at scanned values, so both
resets must be applied after every shift, as at power-up, before the
functional mode is used.

Bring-up
========

At power-up both resets are asserted with clk_tx running, and ``test_mode``
and ``scan_en`` low. Both are then released, in either order. The clocks
start in phase, and the DAC first samples idle words (codes of 0x80). ID can
be read first, and a revision of 2 or more in its bits 15:0 confirms offset binary codes at
the DAC ports. The CHANNEL registers are written next where other than the
default settings are wanted, and blocks can then be sent, each beginning with
``in_start``. A resync is not needed after such a start.

Basis of the figures
====================

Every figure in these notes comes from the layouts of both levels of run r20
(release 1.2), unless another run is named. The figures of run r17 are those
of release 1.1, and are given where release 1.2 is compared with it or where
a figure is carried over.

.. list-table::
   :header-rows: 1

   * - figures
     - source
   * - outline, partition and SRAM positions, routing bands
     - ``final.def`` of the top
   * - pin orders
     - the pin files written from both levels' ``final.def``, with
       ``make check-pin-order`` passing
   * - DAC timing view
     - ``make dac-timing``, run by ``make eco-handoff``, on the top's
       ``eco/10_finish.odb``, with the top's extracted SPEF and the
       partition's SS and FF Liberty of release 1.2, functional mode
   * - clk_tx, clk_cfg, SRAM clock pin, partition register and word clock
       arrivals, word clock spread
     - the project's clock arrival records (``make clock-arrival``, run by
       ``make eco-checks`` into ``build/eco/checks``), a timing session of
       both levels' final netlists and SPEF in the functional mode, with
       propagated clocks and 5% OCV. The records hold every flop and SRAM
       clock pin, and the word clock pins.
   * - ``cfg_clk`` pin arrival
     - a timing session of run r17 with the same inputs and setup, since the
       clock arrival records do not hold that pin. It was not repeated on
       release 1.2, and the figure is carried over (Clocks at the boundary,
       cfg_clk).
   * - reference register of the shaper budgets
     - the clock arrival records, as the top register or SRAM clock pin whose
       mid arrival is nearest the mean mid arrival of the top's clk_tx sinks,
       at each corner. The project's flat timing check (``make
       check-flat-timing``) makes a separate pick from the timer's unrounded
       arrivals, over one register more, and in run r20 it names other pins
       within 0.1 ps of the mean.
   * - hold cells on the shaper inputs
     - the top's ``final.v``, each ``in_data`` input traced to its register,
       the cells counted by origin from their instance names
   * - clock tree levels of the partition
     - the partition's ``final.v`` of run r17, each register's clock traced
       from the ``clk_tx`` pin. Every clock net of run r20 connects the same
       pins.
   * - scan chains
     - the scan stitch stage of each level, in release 1.1, and the project's
       scan shift check on the netlists of release 1.2
   * - static IR drop
     - the sign-off command of each level, for the partition in run r20
       (release 1.2) and for the top in run r17 (release 1.1)
   * - changed cones, spare cells, hold cells, west stubs, cell counts
     - the reports of each level's change in ``build/<level>/eco``
       (``patch.txt``, ``eco_changes.txt``, ``eco_hold_changes.txt``,
       ``eco_grid.txt``, ``eco_start.report.txt`` and ``eco.report.txt``)
   * - views of both releases
     - each file of release 1.2 compared with that of run r17, byte for byte
       and line by line, and the GDS files by their pin shapes, labels and
       outline

The SRAM model has a typical view only (0.7 V, 25 C). Its delays are
derated by 10% each way at both corners, so every figure on an SRAM path
and every Liberty arc through an SRAM is an estimate. The static drop rests
on the assumed 3 mW for each SRAM and is an estimate for the same reason.
None of the DAC timing, clock arrival or pin figures passes through an SRAM.

The kit has one set of extraction rules, so the SPEF of every corner holds
the same parasitics and the corners differ only in their cell libraries. The
top's SS and FF files used by the checks and the DAC timing view
(``build/dac_serializer/eco/dac_serializer_slow.spef`` and ``_fast.spef``)
are identical in run r20. The partition's three views come from three
extractions. Its SS and TT files differ in the rounding of 26 of their
1.08 million lines. The FF file differs from them in the rounding of 28 and
26 lines, and it splits one scan enable net (``scan_enable_leaf_186_net``) at
one more node, with the same total capacitance.
