==========================
Interface specification
==========================

The serializer (``dac_serializer``) takes the shaper bus, its clock and two
resets, the AXI4-Lite management bus and the scan pins on its west edge, and
drives four DAC buses, each with its forwarded word clock, on its east edge.
The four channel partitions (``dac_channel``) sit on that east edge, and each
drives one DAC bus straight onto the top's ports. This document gives what is
seen at the ports of both levels and in the registers, with every rule that
verification needs. Cycle numbers count clk_tx edges unless clk_cfg is named.
The phase of a cycle is the value of the top's phase counter, described in
the specification (Clocks).

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_tx``
     - in
     - 1
     -
     - core clock, 1,125 MHz
   * - ``tx_rst_n``
     - in
     - 1
     - asynchronous
     - datapath reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - register file reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk_tx
     - the cycle carries an entry
   * - ``in_start``
     - in
     - 1
     - clk_tx
     - the entry is the first of a block
   * - ``in_data``
     - in
     - 2,048
     - clk_tx
     - eight row lanes of 256 bits (Shaper input)
   * - ``axi_awvalid``, ``axi_awaddr``
     - in
     - 1, 8
     - cfg_clk
     - write address, byte address
   * - ``axi_awready``
     - out
     - 1
     - cfg_clk
     - write address accepted
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``
     - in
     - 1, 32, 4
     - cfg_clk
     - write data and byte strobes
   * - ``axi_wready``
     - out
     - 1
     - cfg_clk
     - write data accepted
   * - ``axi_bvalid``, ``axi_bresp``
     - out
     - 1, 2
     - cfg_clk
     - write response, OKAY (00) or SLVERR (10) (Registers)
   * - ``axi_bready``
     - in
     - 1
     - cfg_clk
     - write response taken
   * - ``axi_arvalid``, ``axi_araddr``
     - in
     - 1, 8
     - cfg_clk
     - read address, byte address
   * - ``axi_arready``
     - out
     - 1
     - cfg_clk
     - read address accepted
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - 1, 32, 2
     - cfg_clk
     - read data and response, OKAY (00) or SLVERR (10) (Registers)
   * - ``axi_rready``
     - in
     - 1
     - cfg_clk
     - read data taken
   * - ``cfg_clk``
     - out
     - 1
     -
     - clk_cfg forwarded to the management bridge, 562.5 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 100 MHz, shift mode only
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - both 0 in functional mode, both 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - scan_clk
     - bits 7 to 0 are the top's chains, bits 8+8n to 15+8n those of
       ``u_channel<n>``
   * - ``dac0_data`` to ``dac3_data``
     - out
     - 992 each
     - ``dac<n>_clk``
     - DAC words of XI, XQ, YI and YQ (DAC words)
   * - ``dac0_clk`` to ``dac3_clk``
     - out
     - 1 each
     -
     - forwarded word clocks, 281.25 MHz

The AXI4-Lite protection signals (AWPROT and ARPROT) are not implemented,
and the bridge leaves them unconnected.

.. list-table:: Port budgets of the top
   :header-rows: 1

   * - ports
     - budget
     - reference
   * - ``in_valid``, ``in_start``, ``in_data``
     - input delay 400 ps maximum, 0 ps minimum
     - mean clk_tx arrival at the top's flops
   * - AXI inputs
     - input delay 900 ps maximum, 0 ps minimum
     - ``cfg_clk`` at its pin
   * - AXI outputs
     - output delay 900 ps maximum, 0 ps minimum
     - ``cfg_clk`` at its pin
   * - ``dac<n>_data``
     - the DAC timing view in the integration notes
     - ``dac<n>_clk`` at its pin

Partition ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk_tx``
     - in
     - 1
     - core clock from the top
   * - ``tx_rst``
     - in
     - 1
     - datapath reset, active high, synchronous to clk_tx
   * - ``word_sync``
     - in
     - 1
     - loads the word phase counter (Resync)
   * - ``row_valid``
     - in
     - 1
     - the cycle carries a row
   * - ``row_first``
     - in
     - 1
     - the row is row 0 of a block
   * - ``row_rotate``
     - in
     - 3
     - lane index i of the row
   * - ``row_data``
     - in
     - 512
     - one group of the row from each bank
   * - ``cfg_scale``
     - in
     - 4
     - scale of the channel
   * - ``cfg_offset``
     - in
     - 16
     - bits 4p+3 to 4p hold the offset of sub-lane p
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the partition's chains
   * - ``dac_data``
     - out
     - 992
     - DAC word, straight onto ``dac<n>_data``
   * - ``dac_clk``
     - out
     - 1
     - forwarded word clock, straight onto ``dac<n>_clk``

Every input is clocked by clk_tx. The top sends the 64 rows of a block in 64
consecutive cycles with ``row_first`` on row 0, and two ``row_first`` are at
least 64 cycles apart. The partition relies on both rules and counts rows
from ``row_first``. ``cfg_scale`` and ``cfg_offset`` are valid in every cycle
and are taken only with ``row_first``. An offset above ``DELAY_DEPTH``-1 is
saturated to ``DELAY_DEPTH``-1, although the top never sends one.

Bank k of the row is ``row_data[64k+63:64k]``. Its bits 16j+15 to 16j hold
sample 4((k-i) mod 8)+j of the row, where i is ``row_rotate``.

Shaper input
============

An entry is a cycle with ``in_valid`` high. Entry t of a block (t = 0 to 63)
carries group g = t mod 8 of rows 8b to 8b+7, with b = t div 8, for all four
channels. Channel c is 0 for XI, 1 for XQ, 2 for YI and 3 for YQ. Bits
256i+64c+16j+15 to 256i+64c+16j of ``in_data`` hold sample 4g+j of row 8b+i
of channel c, which is sample 32(8b+i)+4g+j of the block.

Framing
-------

A block is open from its first entry until its 64th. The rules are:

.. list-table::
   :header-rows: 1

   * - entry
     - no block open
     - block open (1 to 63 entries written)
   * - ``in_valid`` high, ``in_start`` high
     - starts a block at address 0 of the current write set
     - STATUS.EARLY_START is set, the partial block is dropped and the entry
       starts a new block at address 0 of the same set
   * - ``in_valid`` high, ``in_start`` low
     - dropped, STATUS.DROPPED_ENTRY is set
     - written as the next entry

``in_start`` is ignored while ``in_valid`` is low. Cycles without an entry
may fall anywhere, inside a block or between blocks. The 64th entry completes
the block, the write set toggles, and the block is read and sent whatever
follows. A dropped or partial block never reaches the DAC ports, and the
block being read is not touched by a framing error.

Sample formats
==============

Input samples are 16-bit two's complement. Rows 0 and 1 of a block (samples
0 to 63) are added to the tail, which is samples 1,984 to 2,047 of the
previous block received since the last tx reset, and zero after a tx reset.
The sum is exact in 17 bits. Rows 62 and 63 are not sent themselves.

The scale s (0 to 15) of the block then gives

* y = x for s = 0,
* y = floor((x + 2^(s-1)) / 2^s) for s of 1 or more, which rounds half up
  and is computed without overflow.

y is clipped to -128 to 127 and sent as an 8-bit offset binary code, y + 128,
which is the two's complement code of y with bit 7 inverted. Codes therefore
run from 0x00 for -128 to 0xFF for 127. The idle code is 0x80, the code of
y = 0, and an idle word is 124 codes of 0x80.

.. list-table:: Examples
   :header-rows: 1

   * - x
     - s
     - y
     - code
   * - 383
     - 8
     - 1
     - 0x81
   * - 384
     - 8
     - 2
     - 0x82
   * - -384
     - 8
     - -1
     - 0x7F
   * - -385
     - 8
     - -2
     - 0x7E
   * - 65,534
     - 8
     - 127, clipped
     - 0xFF
   * - 200
     - 0
     - 127, clipped
     - 0xFF
   * - -65,536
     - 15
     - -2
     - 0x7E

DAC words
=========

Each channel sends a stream of 124-sample words. Sample 4k+p of a word
(k = 0 to 30, p = 0 to 3) belongs to sub-lane p and is carried on bits
248p+8k+7 to 248p+8k of ``dac<n>_data``. With all offsets at zero, word k of
a block (k = 0 to 15) holds samples 124k to 124k+123 of the block's 1,984
output samples, and a channel's blocks follow each other without a gap when
they arrive back to back. Idle words fill the slots between blocks.

A word is staged at every edge where the phase becomes 3 and appears on
``dac<n>_data`` at the next edge. It stays for four core cycles. The staging
rule and the offsets are given in the specification (sections Gearbox and
Skew delay at word formation). The four channels send the words of one block in the
same slots.

When the offset of a sub-lane changes between two blocks that follow each
other with no idle word between them, that sub-lane drops (smaller offset) or
repeats (larger offset) as many samples as the change, at the block boundary.
With at least one idle word between the blocks, no sample is dropped or
repeated.

The forwarded clock ``dac<n>_clk`` rises at each edge where the phase becomes
3, one core cycle before the word changes. The DAC takes each word at the
next rising edge of ``dac<n>_clk``, three core cycles after the word
appeared, so the data changes well inside the window that the DAC's setup
and hold leave.
The window in nanoseconds is in the integration notes (DAC timing view).

Latency
-------

The latency of a block is counted from cycle 0, the cycle in which its first
entry is on the input pins, to the edge after which the last sample of that
entry is on ``dac<n>_data``. Every sample of the entry counts, so the figure
is set by word 1 of the block. The specification's bound of 84 is defined for
a block whose 64 entries arrive in 64 consecutive cycles with all offsets at
zero, taking the worst of the four phases of cycle 0.

Cycles without an entry inside a block add to the latency. The first block of
the gaps case in the test cases takes 91 cycles. An offset moves a sample at
most 5 positions later at the current depth, which keeps every sample of the
first entry in its word, so offsets do not change the latency. The blocks of
the settings case, with random offsets, take 80 to 83 cycles.

Registers
=========

The register file is an AXI4-Lite slave on clk_cfg with an 8-bit byte address
and 32-bit data. The two low address bits are ignored, so an unaligned
address reaches the register of the word that contains it (0x05 is CONTROL).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - field
     - after reset
   * - 0x00
     - ID
     - RO
     - 31:16
     - identifier
     - 0x4453
   * -
     -
     -
     - 15:0
     - revision
     - 0x0003
   * - 0x04
     - CONTROL
     - WO
     - 0
     - RESYNC, a 1 requests one resync, reads as 0
     - 0
   * - 0x08
     - STATUS
     - RW1C
     - 0
     - EARLY_START, sticky
     - 0
   * - 0x08
     - STATUS
     - RW1C
     - 1
     - DROPPED_ENTRY, sticky
     - 0
   * - 0x0C
     - PARAMS
     - RO
     - 4:0
     - ``DELAY_DEPTH``
     - 6
   * - 0x10+4c
     - CHANNEL0 to CHANNEL3
     - RW
     - 3:0
     - SCALE
     - 8
   * - 0x10+4c
     - CHANNEL0 to CHANNEL3
     - RW
     - 11:8, 15:12, 19:16, 23:20
     - OFFSET0, OFFSET1, OFFSET2, OFFSET3
     - 0

Software identifies the block by bits 31:16 of ID alone. The revision in bits
15:0 tells the releases apart:

.. list-table::
   :header-rows: 1

   * - revision
     - release
     - seen at the ports
   * - 1
     - 1.1
     - DAC codes in two's complement, every AXI response OKAY
   * - 2
     - 1.2
     - DAC codes in offset binary (Sample formats), every AXI response OKAY
   * - 3
     - 1.3, 2.0, 2.1 and 2.2
     - as revision 2, and SLVERR on unmapped addresses

Bits not listed read as 0 and ignore writes. For CHANNEL registers, byte strobe
0 writes SCALE, strobe 1 writes OFFSET0 and OFFSET1, and strobe 2 writes
OFFSET2 and OFFSET3. CONTROL and STATUS act only when strobe 0 is set.

CHANNEL<c> drives ``u_channel<c>``, whose words leave on ``dac<c>_data``.
SCALE goes to ``cfg_scale`` and OFFSETp to ``cfg_offset`` bits 4p+3 to 4p. An
offset written above ``DELAY_DEPTH``-1 is stored as ``DELAY_DEPTH``-1 and
reads back as such. At the depth of 6 the offsets run from 0 to 5, and a
written 12 is stored and read back as 5.

Responses
---------

The register map ends at 0x1F. An access whose byte address is 0x20 to 0xFF
(any of address bits 7 to 5 set) is unmapped, and its response is SLVERR
(``2'b10``) on ``axi_rresp`` or ``axi_bresp``. An unmapped read returns 0 on
``axi_rdata``, and an unmapped write changes no register, whatever its
strobes. Every access to 0x00 to 0x1F responds OKAY (``2'b00``), the
write-only CONTROL and read-only ID and PARAMS included, as in release 1.2.
Bit 0 of both responses is always 0.

The response code is loaded at the address handshake edge, together with
``axi_rdata`` or with the register write, into a register of its channel,
and reaches the port ANDed with the channel's valid output. It therefore
rises with ``axi_rvalid`` or ``axi_bvalid``, stays steady until the response
is taken, and reads OKAY (``2'b00``) in every cycle in which the valid
output is low, during and after a reset included. The two code registers
have no reset, so their content is unknown from power-up until the first
transfer of each channel, but that content never reaches the ports.

Handshake
---------

The ready outputs are registered. When ``axi_awvalid`` and ``axi_wvalid`` are
both high in a cycle, no write response is pending (``axi_bvalid`` low in that
cycle) and the ready outputs are low, the slave raises ``axi_awready`` and ``axi_wready`` together for one
cycle in the next cycle. The register is written at that handshake edge, and
``axi_bvalid`` rises with it and holds until ``axi_bready``. Reads work the
same way with ``axi_arready``, while no read response is pending
(``axi_rvalid`` low in that cycle), and ``axi_rvalid`` with ``axi_rdata`` rises at
the address handshake edge and holds until ``axi_rready``. The read data is
the register's value in the cycle of the handshake, and the response code is
set by the address of that handshake (Responses). Reads and writes are
independent of each other. A new address handshake is taken only while no
response of its channel is pending. Every output but bit 0 of ``axi_rresp``
and ``axi_bresp``, which is tied low, is driven from a flop, and the ready
and valid outputs, and with them bit 1 of the response codes, are gated low
during a cfg reset (Resets).

Configuration and status timing
-------------------------------

A configuration write reaches the partitions through ``config_shadow``, a
clk_tx copy of the registers that is refreshed at every core edge. A
partition captures a block's scale and offsets at the edge at which its input
register takes the block's ``row_first``. That is edge L+4, where L is the
edge at which the top's input register takes the block's 64th entry. In the
convention of the test cases it is edge last_entry + 5, with last_entry the
stimulus cycle of that entry. A write applies to the block only if it has
passed through ``config_shadow`` before that edge, that is, if its handshake
edge is at or before L+2. A later write applies from the next block on.
Either way it applies whole and in every partition alike.

A status event is the input register taking an entry that sets a STATUS bit
under the framing rules. The bit is set at one of the first four clk_cfg
edges after that clk_tx edge. No event is lost across the clock crossing,
also when events follow each other in consecutive cycles.

Resets
======

Each reset is asserted asynchronously and released through a synchronizer in
its own domain (the specification, Resets and modes). Let k be the first
clk_tx edge at which the tx synchronizer sees ``tx_rst_n`` high, and k' the
first clk_cfg edge at which the cfg synchronizer sees ``cfg_rst_n`` high. A
reset that rises within the setup and hold window of an edge may be seen
there or at the next edge.

.. list-table::
   :header-rows: 1

   * - what
     - ``tx_rst_n`` alone
     - ``cfg_rst_n`` alone
     - both
   * - shaper input
     - ignored, no status event
     - served
     - ignored
   * - corner-turn
     - no block open, write set A, read stopped, read registers not valid
     - runs
     - as tx alone
   * - partitions
     - pipelines cleared, tail zero, gearbox empty, offset history idle,
       active offsets zero, staging idle
     - run on; a block takes the defaults if the second clk_cfg edge after
       the assertion is at or before its edge L+2 (Configuration and status
       timing), and its old settings otherwise, or a write whose handshake
       would fall at the first edge (below)
     - as tx alone
   * - DAC ports
     - idle words (codes 0x80) on ``dac<n>_data`` from the eighth clk_tx edge
       after the assertion at the latest, word clocks running
     - run on
     - word clocks stop low
   * - registers
     - kept, AXI served, a RESYNC write is dropped
     - defaults, a pending resync is dropped
     - defaults
   * - AXI ready and valid outputs
     - served
     - low from the assertion, without a clock edge
     - low
   * - clocks
     - all running
     - all running
     - phase held at 2, clk_cfg, ``cfg_clk``, clk_dac and ``dac<n>_clk``
       stop low

The columns refer to each reset as the clock generator sees it, from the
first clk_tx edge after the assertion of its pin to the third clk_tx edge
after its release, so a reset asserted in the cycle after the other's release
gives the outcome of both.
The entry presented in the cycle in which ``tx_rst_n`` falls is still taken,
with its status event, unless it comes before edge k+2 of the previous
release, and entries of later cycles are ignored. Each reset
must be asserted for at least one clk_tx cycle, which gives its whole effect.

After a tx reset, the first entry that the input register takes is the one
presented between edges k+2 and k+3. An entry presented before edge k+2 is
ignored. A block in progress at the assertion is dropped, so the shaper must
start a new block with ``in_start``, and entries of the old block that arrive
after the release are dropped and flagged.

After a cfg reset, the first AXI handshake is at clk_cfg edge k'+4, for a
request already presented, because the ready outputs can rise at k'+3. A
transfer whose address handshake came before the reset and whose response
was not yet taken gets no response, so the management bridge must be reset
with ``cfg_rst_n``. A status event is recorded only if its clk_tx edge comes
after clk_cfg edge k'+1.

A write whose handshake would fall at the first clk_cfg edge after the
assertion of ``cfg_rst_n`` applies whole: the ready outputs are already low,
so the bridge sees no handshake and gets no response, but the registers take
the whole write at that edge, from registered state only, and the defaults
at the next edge. A block whose edge L+2 (Configuration and status timing)
comes at or after that first edge and before the next one takes the written
settings. A RESYNC in such a write is dropped with the pending resync when
the reset is held for three clk_tx cycles or more; after a shorter hold it
may be issued, which changes no divider already in phase (Resync). No
register takes part of a write.

While both resets are asserted, clk_cfg stops, and k' counts the clk_cfg edges
after it restarts. When the hold ends, ``cfg_clk`` first rises at the first
edge where the phase becomes 0, and the word register first takes a word at
the next such edge, four core cycles later. ``dac<n>_clk`` stays low at that
edge and gives its first rising edge at the next edge where the phase
becomes 3, three core cycles later, so the first word that the DAC takes is
an idle word (124 codes of 0x80). What the DAC takes just before the clocks
stop is not specified. After scan shift both resets must be applied, as at
power-up.

The partition registers ``tx_rst`` once more before use. Its first accepted
row is the one presented in the cycle after the first edge at which it takes
``tx_rst`` low. At the top, ``tx_rst`` falls one edge after the registered tx
reset, from a register beside the partitions.

Resync
======

A write of 1 to CONTROL.RESYNC makes the top raise ``word_sync`` for one
cycle with phase 0. Let H be the handshake edge of the write. ``word_sync``
rises at edge H+4 if the phase becomes 0 at H, and at edge H+6 if it becomes
2. Every partition loads its word phase two edges later, at the edge where
the top phase becomes 2 (the load edge). A RESYNC written while the tx reset
is active is dropped, and so is one still pending when either reset is
asserted.

A partition already in phase keeps every port as it was. A partition out of
phase (only possible after a fault, or after scan shift without the required
resets) is corrected at the load edge. Its ``dac_clk`` is in phase with the
others from then on, and no level of its clocks is shorter than one core
cycle. The same edge flushes its gearbox. Let E be the edge at which the
partition's input register takes a block's ``row_first``, so that row 0
reaches the gearbox input at E+3:

* A block with E+3 before the load edge loses every sample not yet staged.
* A block with E+3 at the load edge is dropped whole.
* The first block with E+3 after the load edge is sent, in the same word
  slots as on the other channels.

Idle words are sent in between. The flush leaves the overlap tail, the delay
history and the active offsets as they are. Dropped rows still pass the
overlap-add, so the tail is that of the last block received.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI read and write of one register, handshakes on one clk_cfg edge
     - the read returns the value before the write, and the write takes effect
   * - AXI read and write of different registers
     - independent, order free
   * - AXI read of an unmapped address and write of a mapped one, or the
       reverse, in one cycle
     - each channel answers by its own address, SLVERR on the unmapped one
       and OKAY with the usual effect on the other
   * - write address and write data presented in either order
     - the slave waits for both, order free
   * - write 1 to a STATUS bit on the edge at which a new event sets it
     - the bit stays set
   * - write 1 to a STATUS bit after the event has set it
     - the bit is cleared
   * - both STATUS events in one cycle
     - both bits are set
   * - configuration write near a block boundary
     - applies whole to that block or the next (Configuration and status
       timing)
   * - writes to two CHANNEL registers near one block boundary
     - each applies whole, and they may apply to different blocks
   * - configuration write during a tx reset
     - kept, the first block after the reset takes it
   * - RESYNC write in traffic, all partitions in phase
     - no change at any port
   * - RESYNC write with a partition out of phase
     - that partition is corrected and flushed (Resync)
   * - two RESYNC writes close together
     - one or two ``word_sync`` pulses, with the same outcome
   * - RESYNC write during a tx reset, or pending at a cfg reset
     - dropped
   * - ``in_start`` during a block
     - framing error (Framing)
   * - 64th entry of a block while the other set is still being read
     - no conflict, the read of one set ends before the other can be
       written again (the specification, Corner-turn sets)
   * - tx reset asserted during a block or its read
     - the block is dropped or cut, and idle words follow
