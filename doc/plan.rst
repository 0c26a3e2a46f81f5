=====================================
Transmit DAC serializer specification
=====================================

The transmit DAC serializer takes IFFT blocks from the pulse shaper of a 200G
coherent DSP and drives four DAC macros, one for each polarization channel
(XI, XQ, YI, YQ). Blocks arrive in tile order and are turned to time order in
a ping-pong corner-turn of sixteen SRAMs. Each channel then passes through its
own hardened partition, which restores sample order, overlap-adds, scales to
8-bit codes, delays each of the four DAC sub-lanes by a programmable offset
and packs the samples into 124-sample words on a /4 word clock. The design is
built in ASAP7 with a core clock of 1,125 MHz (888.889 ps), and every
functional clock is derived from that one clock.

A block is 2,048 samples a channel and arrives in 64 cycles. Of these, 1,984
samples are new output (the last 64 overlap the next block), so each DAC gets
1,984 samples every 64 core cycles, which is 34.875 GS/s, or 31 GBd at 1.125
samples a symbol.

The ports and registers, with every rule needed to verify against them, are
specified in the interface specification. The hand-off
for chip integration is described in the integration notes.

Levels and units
================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - synthesized cells
     - placed cells (Sizes)
     - routing layers
   * - top
     - ``dac_serializer``
     - one
     - 17,693 and 16 SRAMs
     - 44,200 and 16 SRAMs
     - M1 to M7, one third of M7 reserved
   * - partition
     - ``dac_channel``
     - ``u_channel0`` to ``u_channel3`` (XI, XQ, YI, YQ)
     - 29,979 each (run r01)
     - 35,400 each
     - M1 to M5

The partition is hardened once and placed four times. It takes no parameter
override, so it has one set of views.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - top
     - ``input_port``
     - shaper input register, entry count, framing checks
   * - top
     - ``write_rotator``
     - rotates the eight row lanes by the group index into the SRAM data pins
   * - top
     - ``corner_turn``
     - write and read sequencing, set select, read registers, 16 ``sram_bank``
   * - top
     - ``axi_regfile``
     - AXI4-Lite slave and registers on clk_cfg
   * - top
     - ``config_shadow``
     - clk_tx copies of the scale and offsets of each channel
   * - top
     - ``clock_generator``
     - phase counter, /2 divider, root clock mux, reset synchronizers
   * - partition
     - ``channel_input``
     - input register, row count, capture of the block's settings
   * - partition
     - ``read_rotator``
     - rotates the eight bank groups back to time order
   * - partition
     - ``overlap_add``
     - adds the 64-sample tail of the previous block to rows 0 and 1
   * - partition
     - ``sample_scaler``
     - power-of-two scaling, rounding and clipping to 8-bit codes
   * - partition
     - ``gearbox``
     - packs rows into 31-sample sub-lane words, flush
   * - partition
     - ``skew_delay_line``
     - skew offsets at word formation, word staging register
   * - partition
     - ``word_clock``
     - /4 divider, forwarded-clock divider, scan bypass
   * - partition
     - ``word_register``
     - 992 flops on clk_dac at the east edge, bit 7 of each code inverted
       on the way in

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through the wrappers ``sram_bank``, ``clock_gate``, ``clock_mux`` and
``reset_sync``. From release 2.0 the partition gates the clocks of its
gearbox buffers, staging registers, delay history and overlap tail. These
registers load in only part of the cycles, but in release 1.3 their clock
pins and leaf buffers drew power at every edge, and the gates take about a
quarter off the partition's power (Power). A trial build (run r27) showed
that the tree builder keeps the gated branches within about 20 ps of the
free sinks, well inside the skew limit. The top has no clock gate.
``DELAY_DEPTH`` is the sizing parameter of the
skew offsets. The specification allows 4 to 16, and the value is the one that
brought the partition nearest 25,000 cells in trial synthesis. That is 6
(run r01, see Size). It is set only in the package ``dac_pkg``, which both
levels compile, so the register file and the partition always agree on it.

Data organization
=================

A block is seen as 64 rows of 32 samples, so row r holds samples 32r to
32r+31. Group g of a row is its samples 4g to 4g+3. Input cycle t of a block
(entry t, t = 0 to 63) carries group g = t mod 8 of the eight rows 8b to
8b+7, with b = t div 8. Lane i of the input bus is row 8b+i. The bit
positions are given in the interface specification (Shaper input).

Write
   Entry t writes lane i to bank (i+g) mod 8 of the write set at address t.
   One entry therefore touches every bank of the set once. A bank
   word is one group of one row for all four channels.

Read
   Row R = 8b+i is read in one cycle, bank k at address 8b + ((k-i) mod 8),
   which holds group (k-i) mod 8 of that row. One row read also touches
   every bank once. Channel c receives bits 64c to 64c+63 of every bank on
   ``row_data`` with ``row_rotate`` = i.

Rotation
   Group g of the row is in bank (i+g) mod 8, so the partition rotates by i.
   Afterwards sub-lane p (p = 0 to 3) holds samples 4m+p (m = 0 to 7) of the
   row, eight a cycle.

Overlap
   Rows 62 and 63 of a block are the 64-sample tail. They are held in flops
   and added to rows 0 and 1 of the next block, and are not sent themselves.
   Rows 0 to 61 (1,984 samples, 496 a sub-lane) leave the partition.

Corner-turn sets
----------------

The corner-turn has two sets (A and B) of eight banks. Each set holds one
whole block of all four channels. The ping-pong is fixed, so a block is read
only after its 64th entry is written. The write set toggles only when a block's
64th entry is taken, and the read of that set starts in a fixed cycle after
that entry whether or not another block follows. A framing error does not
toggle the set. The framing rules themselves are in the interface
specification (Framing).

No set is read and written in one cycle. Let L be the input-register edge
of the 64th entry of a block written to set S. That entry is written at edge
L+1. The read sequencer registers row r at L+1+r, so S is read at edges L+2
to L+65, one row an edge, rows 62 and 63 included. At edge L the write set
becomes the other set S', and S can become the write set again only when a
block in S' is complete. That needs 64 entries, the first taken at edge L+1
at the earliest, so the 64th is taken at L+64 or later and the first entry
for S at L+65 or later. It is written at L+66 or later, after the last read
of S at L+65. The argument covers every input sequence:

* Back-to-back blocks meet the bound exactly, with one edge between the last
  read of S (L+65) and its next write (L+66).
* A gap between or inside blocks only delays the entries that lead to the
  next toggle.
* An early ``in_start`` restarts writing at address 0 of the current write
  set, which is not the set being read, and does not toggle.
* A dropped entry writes nothing.
* A tx reset stops the read and returns the write state to set A with no
  block open, so the argument starts afresh.

Reads of two blocks do not overlap either, because S completes at L, at least
64 edges after S' completed, and the read of S' ends one edge before the read
of S starts. The rows of one block therefore reach a partition in 64
consecutive cycles, and two blocks start at least 64 cycles apart. The
corner-turn asserts in every cycle that no set is read and written, and
every bench run checks it (Verification).

Partition datapath
==================

Overlap-add and scaling
-----------------------

The partition sums rows 0 and 1 with the stored tail in 17 bits, without
loss. It then shifts right by the block's scale with round half up, clips to
8 bits and forms the codes. The exact arithmetic, the tail after reset and
the idle code are in the interface specification (Sample formats).

Every sample and code inside the partition is two's complement, in the
overlap tail, the gearbox and its idle fill, the delay history and the
staging register, and an idle word there is made of zero codes. The word
register alone converts. As it takes a word from the staging register it
inverts bit 7 of each code, so the DAC receives offset binary codes
(y + 128) and an idle word leaves as 124 codes of 0x80.

The partition takes ``cfg_scale`` and ``cfg_offset`` in the cycle of
``row_first`` and carries them with row 0, so every row of a block uses one
setting. The scale applies at the scale stage to the rows of that block. The
offsets apply from the first word of that block.

Gearbox
-------

Each sub-lane has its own buffer, and the four work in lock step. A row
writes 8 samples a sub-lane into the buffer at edge 71+r (see Pipeline and
latency). At every edge where the word phase becomes 3, one word is staged.
The gearbox relies on two properties of its input, both of which the
corner-turn guarantees: the 64 rows of a block arrive in 64 consecutive
cycles, and two blocks start at least 64 cycles apart. The take rule is:

* If the buffer held at least 31 samples before that edge and the partition
  is not flushing, the oldest 31 samples leave as the undelayed word.
* Otherwise the undelayed word is idle (31 zero codes, which leave the word
  register as 0x80).

The balance is exact. A block gives 62 rows of 8 samples a sub-lane, which is
496 samples, or 16 words of 31, and 16 words at one word every four core
cycles take the 64 cycles in which the block arrives. A stream of
back-to-back blocks therefore leaves with no idle word, and the buffer
returns to the same state at each block.

The words of a block do not underrun once its first word has left. Let e0 be
the edge at which word 0 of a block is staged, counted from the cycle of its
first entry. Word 0 needs rows 0 to 3, the last of which is written at edge
74, so e0 is the first edge at or after 75 where the phase becomes 3 (75,
76, 77 or 78). While rows still arrive, the buffer holds
8(e0+4k-71) - 31k = 8e0 - 568 + k samples just before word k is staged,
which is at least 32 for every e0 of 75 or more. After the last row (edge
132) it holds 496 - 31k, at least 31 for every k up to 15. The last word of a
block leaves at e0+60, at most edge 138, and the next block cannot stage its
first word before edge 139, so every block is timed as if it were alone. Idle
words appear only between blocks.

The capacity follows from the worst word phase. A row written at a staging
edge takes the place of the word that leaves at that edge, so the buffer must
hold the largest count just before a staging edge. That count grows by one
sample a word while rows arrive and falls by 31 a word after the last row.
In the worst phase (e0 = 78) it peaks at 69 samples, before word 13 at edge
130. The other phases need 46, 54 and 62. Where two blocks overlap in the
buffer (last word of one, first rows of the next) it holds at most
31 + 24 = 55.

Each sub-lane buffer is therefore built as two 31-sample word slots and a
7-sample spill for the part of a row that overruns the second slot, 69
samples in all (552 flops a sub-lane, 2,208 a partition). An earlier sizing
of 77 samples added the incoming row on top of the samples held, which is
not needed because the row and the leaving word share the edge. The gearbox
carries an assertion that no row is written into a full buffer, which every
bench run checks.

Skew delay at word formation
----------------------------

The skew offset of sub-lane p delays that sub-lane by o sub-lane samples,
where one sub-lane sample is four DAC sample periods (114.7 ps). The offset
is applied when the word is staged, not ahead of the gearbox, so that an
idle word cannot split a block differently on the four sub-lanes (case C1
of the design review).

Each sub-lane keeps the last ``DELAY_DEPTH``-1 samples of its previous
undelayed word, idle words included as zeros. The staged word for offset o
is made of the last o samples of the previous undelayed word, in order,
followed by samples 0 to 30-o of the current undelayed word. The active
offset of a sub-lane changes only when the undelayed word is the first word
of a block (row 0, sample 0), and it then takes the offset captured with
that block's ``row_first``. With a constant offset every sample of a
sub-lane leaves once, in order, o positions late.

An offset change at a block boundary moves the stream by the difference. The
last o_old samples of the previous undelayed word were due in the next word,
but that word carries its last o_new samples:

* If o_new is smaller, samples 31-o_old to 30-o_new of the previous word are
  dropped, and its last o_new samples are sent (o_old 3 and o_new 1 drop
  samples 28 and 29 and send sample 30).
* If o_new is larger, samples 31-o_new to 30-o_old of the previous word are
  sent twice, the second time ahead of its last o_old samples (o_old 1 and
  o_new 3 send samples 28 and 29 twice, then sample 30).
* If at least one idle word lies between the blocks, the previous undelayed
  word is idle, so only the number of zero codes between the blocks changes
  (idle codes of 0x80 at the DAC) and no sample of either block is dropped
  or repeated.

Offsets run from 0 to ``DELAY_DEPTH``-1, which is 0 to 5 sub-lane samples
at the current depth of 6. The clamping rules are in the interface
specification (Registers).

Pipeline and latency
====================

The specification's bound is 84 core cycles from a block's first input entry
to the DAC pins, with all offsets at zero. Every sample of that entry counts.
The entry holds group 0 of rows 0 to 7. Groups 0 of rows 0 to 3 fall in word
0 of the block and groups 0 of rows 4 to 7 in word 1, so the bound is set by
word 1 in the worst word phase.

Cycle 0 is the cycle in which the entry is on the input pins, and edge n ends
cycle n-1.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - edge for row r
   * - input register (data, valid, start, entry address and set)
     - top
     - 1
   * - rotation into the SRAM data pins, SRAM write
     - top
     - 2 (entry 63 at 65)
   * - read sequencer registers (addresses, ``row_valid``, ``row_first``, ``row_rotate``)
     - top
     - 65+r
   * - SRAM read
     - top
     - 66+r
   * - read register beside the partition
     - top
     - 67+r
   * - channel input register
     - partition
     - 68+r
   * - read rotation and overlap-add register (rows 62 and 63 go to the tail)
     - partition
     - 69+r
   * - scale, round and clip register
     - partition
     - 70+r
   * - gearbox buffer write
     - partition
     - 71+r
   * - word staging (clk_tx), skew offsets applied
     - partition
     - an edge where the word phase becomes 3
   * - word register (clk_dac), DAC pins
     - partition
     - staging + 1

Word 1 holds sub-lane samples 31 to 61 and ends in row 7, which is written at
edge 78. It is staged four edges after word 0, at e0+4, when the buffer holds
8(e0-67) - 31 samples, at least 33. The phase of the top in cycle 0 decides
e0:

.. list-table::
   :header-rows: 1

   * - phase in cycle 0
     - word 0 staged (e0)
     - word 1 staged
     - word 1 on the DAC pins
   * - 0
     - 75
     - 79
     - 80
   * - 3
     - 76
     - 80
     - 81
   * - 2
     - 77
     - 81
     - 82
   * - 1
     - 78
     - 82
     - 83

The worst case is 83 against the bound of 84, a margin of one cycle. A stage
added for timing must be paid for elsewhere in this table. The testbench
reports the worst case as ``latency_cycles`` and checks it as the goal
``bench_latency_cycles``. The workload run measures 83.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - defined at
     - period (ps)
     - reaches
   * - ``clk_tx``
     - port ``clk_tx``, top west edge
     - 888.889
     - top flops, SRAMs, partition port ``clk_tx``
   * - ``clk_cfg``
     - /2 divider mux output in ``clock_generator``
     - 1,777.778
     - ``axi_regfile``
   * - ``clk_cfg_out``
     - port ``cfg_clk``
     - 1,777.778
     - management bridge
   * - ``clk_dac``
     - /4 divider mux output in each partition
     - 3,555.556
     - word register
   * - ``clk_dac_out``
     - partition port ``dac_clk``
     - 3,555.556
     - DAC retimer through the top
   * - ``clk_dac0`` to ``clk_dac3``
     - top ports ``dac0_clk`` to ``dac3_clk``
     - 3,555.556
     - DAC retimers
   * - ``scan_clk``
     - port ``scan_clk``, shift mode only
     - 10,000
     - every flop, through the bypass muxes

Phase counter and dividers
--------------------------

The top keeps a 2-bit phase counter on clk_tx that counts 0, 1, 2, 3. Every
divider is one flop whose D input is the level wanted in the next cycle,
followed by a ``clock_mux`` that passes the core clock instead while
``test_mode`` is high. The core clock of the top is itself a ``clock_mux`` of
clk_tx and scan_clk on ``test_mode``, and it clocks every top flop, the SRAMs
and the partitions' ``clk_tx`` ports. The level of each clock in a cycle
follows from the phase of that cycle:

.. list-table::
   :header-rows: 1

   * - phase
     - 0
     - 1
     - 2
     - 3
   * - clk_cfg
     - high
     - low
     - high
     - low
   * - clk_dac
     - high
     - high
     - low
     - low
   * - forwarded word clock
     - high
     - low
     - low
     - high

clk_cfg and clk_dac therefore rise at the edge where the phase becomes 0, and
clk_cfg also where it becomes 2. The forwarded word clock rises where the
phase becomes 3, one core cycle ahead of clk_dac. In the constraints, time 0
is an edge where the phase becomes 0, and the generated clocks use the clk_tx
edges {1 3 5} (clk_cfg), {1 5 9} (clk_dac) and {7 11 15} (forwarded word
clocks). clk_cfg_out has the waveform of clk_cfg. Every level lasts a whole
number of core cycles, also while a divider is forced or reloaded, so no
clock pulse is ever shorter than 888.889 ps.

Word sync
---------

Each partition has its own counter ``word_phase``, which drives its two
dividers. Its next value is 2 when ``word_sync_q`` (the partition's input
register of ``word_sync``) is high, and ``word_phase`` + 1 otherwise. The top
raises ``word_sync`` only in cycles with phase 0. The partition registers it
at the edge where the top phase becomes 1 and loads the counter at the edge
where the top phase becomes 2, so the pipeline is D = 2 edges deep and the
load value is (4-D) mod 4 = 2. After a load every partition counter equals
the top counter.

Hold and start
--------------

While both resets are asserted (each seen through its clk_tx synchronizer and
register), the top holds the phase at 2, forces the clk_cfg divider low and
drives ``word_sync`` high in every cycle. A partition that sees
``word_sync_q`` high in two consecutive cycles forces its forwarded-clock
divider low and clears its flag ``forward_enable``. Its counter is loaded
with 2 every cycle, so clk_dac is low. Every clock but clk_tx then stops low.

When the hold ends, the top keeps ``word_sync`` high up to and including the
first cycle with phase 0, and then low. The partition counters are loaded
with 2 up to the first cycle with top phase 2 and count in step with the top
from then on. ``forward_enable`` is set again at the first edge where clk_dac
rises, which is the first word-register edge. The forwarded-clock divider
reads the registered ``forward_enable``, as it stood before each edge, so it
stays low at that edge. Its first rising edge comes at the next edge where
the phase becomes 3, three core cycles after the first word-register edge,
and it gives no pulse before that. The word
register then holds an idle word (124 codes of 0x80), because the staging
edge just before the first word-register edge stages zero codes from a
gearbox and a delay history that the tx reset has cleared. A single-cycle
``word_sync`` never clears ``forward_enable``. The loads at the end of a
hold also meet the flush rule below, which discards nothing because the tx
reset has already emptied the datapath.

Resync and flush
----------------

A write of 1 to CONTROL.RESYNC makes the top raise ``word_sync`` for one
cycle with phase 0, shortly after the write (the exact delay is in the
interface specification, Resync). A partition whose
counter is already in phase loads the value it would have reached anyway, so
a resync in normal operation changes nothing at any port. The /2 divider
follows the top counter in every cycle and needs no reload.

A partition whose counter is changed by the load also flushes (case C3 of
the design review). At the load edge its gearbox is emptied, and from that
edge rows are discarded at the gearbox input until the next ``row_first``.
A ``row_first`` that reaches the gearbox input at the load edge itself is
discarded with its block, and rows are accepted again from the following
``row_first``. Idle words are sent meanwhile. The flush does not touch the
overlap tail, the delay history or the active offsets. Discarded rows still
pass the overlap-add, so the tail is that of the last block received, as
after any block. The next accepted block then leaves word-aligned with the
other channels. Without the flush, the corrected partition would keep its
words one word behind the others. The visible outcome is listed in the
interface specification (Resync).

Resets and modes
================

Two reset ports, ``tx_rst_n`` and ``cfg_rst_n``, are asserted asynchronously
and active low. Each enters through a ``reset_sync`` in the domain it resets
and then through one ordinary flop (case C2 of the design review), and every
synchronous reset uses that registered output. ``cfg_rst_n`` has a second
``reset_sync`` and flop on clk_tx, so the clock generator sees both resets in
one domain. These three synchronizers are the only ones in the design.
Every other crossing is between harmonics of one clock with a fixed phase,
which needs no synchronizer ("Multi-Clock Circuits: Metastability and
Synchronization", section 12), while an asynchronous reset must be released
through one (same document, section 40). Every other flop has a synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset.

The AXI ready and valid outputs are low while either the cfg synchronizer
output or the registered cfg reset is active, through a gate after their
output flops, so they are low even before a clock edge; bit 1 of each
response code passes the gate with its valid. The synchronizer output drives
those gates alone. Every register of the register file, and
``resync_pulse`` to ``config_shadow``, takes registered state only: the write
and read enables come from the ready registers before the gate, and the
response clears from the response registers. So no register takes a value
from a reset pin except through its synchronizer and the flop after it, and
a write whose handshake would fall at the first clk_cfg edge after the
assertion applies whole. The own reset-path check holds this on the final
netlist. What each reset does
alone and together, and when each port first accepts a transfer, is in the
interface specification (Resets).

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - clk_tx, clk_cfg, clk_cfg_out, clk_dac and clk_dac_out (partition),
       clk_dac0 to clk_dac3 (top)
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan_clk on every flop, dividers bypassed

Constraints
===========

clk_tx, clk_cfg and clk_dac are harmonics of one PLL clock, so they are
timed against each other as they are. There is no false path and no clock
group among them. Every crossing is flop to flop and is timed in one core
cycle:

* clk_cfg registers to ``config_shadow`` (clk_tx)
* ``input_port`` status events (clk_tx) to STATUS (clk_cfg)
* the word staging register (clk_tx) to the word register (clk_dac)

The only timing exceptions are these, each with its reason written beside it
in the constraints:

* Each reset port reaches its synchronizers and, through their clear arcs,
  the one flop after each. Assertion gets a maximum delay of one core cycle
  and release needs no hold check, because it is synchronized.
* The path from ``cfg_rst_n`` through the gate to the AXI ready and valid
  outputs and bit 1 of the response codes gets one clk_cfg cycle, in shift
  mode one scan_clk cycle. The constraints make the timer search through the
  flops' clear and preset arcs, so the flow, the sign-off timing and the flat
  timing check all time this path.
* At the top, the partition's timing view shows ``dac_data`` as an arc from
  clk_tx. The word register takes only the clk_tx edge where clk_dac rises,
  three core cycles before the forwarded edge that samples the word, so that
  arc gets a multicycle of 3. The partition times the same path against
  clk_dac and clk_dac_out without an exception. The divider-phase
  simulation proves the phase, and a testbench assertion checks the word
  timing at the ports (Verification).

* In the partition, the hold check from the word staging registers
  (clk_tx) to the word register (clk_dac) is moved by two core cycles in
  functional mode. The staging registers load only at a core edge where
  the word phase becomes 3, and clk_dac rises only where it becomes 0, so a
  load comes two or more core edges after a word clock edge, two after a
  resync reload. A formal proof of the word clock generator, from any
  start state and for any ``word_sync`` sequence, shows it (``make
  proofs``). Setup keeps its single core cycle. The flat timing check
  applies the same exception to each partition copy.

Any later multicycle or false path inside one clock needs a proof or a
testbench assertion as well as a written reason.

Partition inputs from the top get 60% of the core period (533 ps) as input
delay, counted from the mean clk_tx arrival in the partition. The read
register stands beside the partition it feeds, so the top path to the pin is
short, and the partition keeps its input register within the other 40%
(356 ps). The port budgets of the top are in the interface specification and
the DAC budget is in the integration notes.

The SRAM model has a typical view only (0.7 V, 25 C), so its delays are
derated by 10% each way at both corners, and every figure on an SRAM path is
an estimate.

Floorplan
=========

Data flows west to east at both levels. The outlines below come from the
first synthesis of each level. The floorplan script recomputes the partition
outline from the synthesized netlist at every run, and the top width follows
from it. The remaining sizes are planned.

Top
---

.. list-table::
   :header-rows: 1

   * - region, west to east
     - width (um)
     - contents
   * - west strip
     - 20
     - pins, input registers, write rotator, ``axi_regfile``, ``clock_generator``
   * - write channel
     - 90
     - rotated lanes to the banks, repeaters
   * - SRAM column A
     - 33.25
     - set A, eight banks stacked, mirrored so that the pins face east
   * - centre channel
     - 40
     - set select, addresses and controls, SRAM pin access
   * - SRAM column B
     - 33.25
     - set B, pins facing west
   * - read channel
     - 70
     - read registers beside each partition, ``config_shadow``, clk_tx
       branches to the partitions
   * - partition stack
     - 77.76
     - four partitions, 10.8 um channels between them
   * - port buffer channel
     - 16.85
     - a buffer for each DAC port, in the row of its partition pin

The outline is 381.02 by 546.48 um. The width is the sum of the regions west
of the stack (286.5 um), the partition width and the port buffer channel,
rounded to the 0.432 um macro grid. The channel is as narrow as the tap
insertion allows: its rows start 2.16 um east of the partitions, past their
halo, and are 14.15 um long, just over the 14 um below which rows get no tap. The
height is set by the partition stack, four partitions of 125.28 um (464 rows
of 0.27 um) with three channels of 10.8 um (533.52 um in all), centred with
6.48 um at each end. The channels stay within the specification's 12 um.

Bank k of both sets sits in row k of its column, 46.8 um high, so one rotator
output drives both banks of a pair and the set select takes both read ports
side by side. The eight rows span 374.4 um. The SRAMs block M1 to M4 only.
Column A's write data and column B's read data cross the macros on M6. Each
bank row carries 256 such wires against the 731 M6 tracks of its 46.8 um
(0.064 um pitch), which is 35% of the tracks. The read registers stand beside the partition they
feed, so the long read wire is on the SRAM side of the register.

Write and read paths
--------------------

There is no write register. The rotator drives the data pins of both banks of
a pair straight from the input register, and the wire to the banks gives the
write data its SRAM hold. SRAM clock pins are leaves of the register tree,
balanced with the read registers, so the addresses and controls from the
centre channel, which have little wire, get delay cells for the 50 ps SRAM
hold. The read path budget at the slow corner is planned as follows:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - SRAM access (typical model, derated 10%)
     - 240
   * - wire and repeaters to the read register beside the partition
     - 420 um at most, about 390
   * - setup uncertainty
     - 27
   * - read register setup
     - about 30
   * - total against the 889 ps cycle
     - about 687, leaving about 200

Partition
---------

The partition outline is sized so that the final placed partition stands at
the specification's 56% utilization. Synthesis maps plain flops, so the area
grows by the scan swap (SDFHx1 at 1.350 by 0.27 um in place of DFFHQNx1 at
1.080 by 0.27 um, 0.0729 um2 a flop), by the clock tree and repair buffers,
taken as 10% of the rest, and by the tap and end cells. The core height is
fixed at 124.2 um by the stack at the top, so the width takes the change.
The floorplan applies this rule to each synthesized netlist. The first
synthesis, at a ``DELAY_DEPTH`` of 8, gave:

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - synthesized cells
     - 4,233
   * - scan swap, 6,873 flops at 0.0729 um2
     - 501
   * - tree and repair, 10% of 4,734
     - 473
   * - tap and end cells, about 1,600
     - 47
   * - placed cells
     - 5,255
   * - core at 56%, 124.2 um high
     - 9,384, so about 75.56 um wide
   * - core on the 0.432 um grid, 75.6 by 124.2 um
     - 9,390 (56.0%)

With margins of 1.296 um east and west and 0.54 um north and south, the die
is 78.19 by 125.28 um. At the chosen depth of 6 the synthesized area is
smaller (4,189.1 um2, run r01), so the recomputed outline is no wider.

Inside a partition the data also flows west to east, from the input register
through rotation, overlap-add, scaling and the gearbox buffer to the staging
and word registers at the east edge. From the read rotation onward the logic
is organized in four bands of 31.3 um, one for each sub-lane, each in front
of its 248 DAC pins. Every band takes the same 16 bits of each bank word on
its west side (see the pin orders in the integration notes), so no data
crosses between bands after the rotation.

Pins against edges
------------------

Pins on the west and east edges are on M4 (horizontal, 0.048 um pitch), at
least two tracks (0.096 um) apart, and ``in_data`` and ``row_data`` at least
four tracks (0.192 um) apart. The top west edge keeps all its pins at four
tracks or more (0.24 um on the placed grid), its clock pin among them. The
table gives the length that each edge needs at the smallest spacing.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - smallest spacing (um)
     - length needed (um)
     - edge (um)
   * - partition east (``dac_data``, ``dac_clk``)
     - 993
     - 0.096
     - 95.3
     - 125.28
   * - partition west (``row_data`` in four bands, controls at mid-height)
     - 512 and 46
     - 0.192 and 0.096
     - 102.7
     - 125.28
   * - top west (``in_data`` over the whole edge, the 187 clock, reset,
       AXI, scan and mode pins at mid-height between its two halves)
     - 2,048 and 187
     - 0.192
     - 428.9
     - 546.48
   * - top east (four partitions, on the partition pin tracks)
     - 3,972
     - 0.096
     - 381.3
     - 546.48

At the smallest practical spacing of two tracks, the 2,235 M4 pins of the
top west edge would need 214.6 um. The four-track spacing is used instead, so
that the ``in_data`` field (393.2 um) spans the bank rows that it feeds. The
eight lanes' copies of each bit stand side by side, so each bit's 8-way
rotation is local to its eight pins, and only the rotated lanes cross to
their banks.

Routing reservation
-------------------

The chip reserves one third of the M7 tracks over the block for its receive
buses. The reservation is drawn as narrow routing blockages spread over the
whole width, between columns where the power grid drops its vias from M8 to
M6. A band over a partition then no longer leaves an M6 strap fed from one end
(finding R10). The pattern is given in the integration notes (Routing
reservation).

Clock tree
==========

The insertion delays of the specification are upper limits. The skew limits
bind first: every clk_tx register of both levels must land within 100 ps of
every other at the slow and at the fast corner, and the top's registers no
later than 350 ps. A pair of trees landed at different limits would be far
apart (350 ps against 595 ps puts the read register and the channel input
register 245 ps apart, finding R3).

The partition's word register lands last. Its clock passes the /4 divider
flop, an inverter and the clock mux before its tree, about 80 ps at the slow
corner, after the word staging registers that it captures from. Those stay
on the partition's clk_tx tree, since the RTL never loads them at a word
clock edge or at the core edge after one, and the constraints check their
hold into the word register two core cycles later (Revised budget). Every
clock cell (tree buffers, the divider flops, their inverters and muxes) is
SLVT, which takes about a fifth off each cell stage and adds about 300
cells to the SLVT share.

clk_tx budget
-------------

The first budget is kept below with its as-built figures. The revised
budget that follows them replaces its lines for the staging registers, the
shaper input registers and the partition tree.

Late arrivals at the slow corner, from the edge at the ``clk_tx`` port. The
fast corner lands at about 0.6 of each figure.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - delay (ps)
     - arrival (ps)
     - spread (ps)
   * - port to the root clock mux output
     - mux
     - 35
     - 35
     -
   * - root mux to the four partition ``clk_tx`` pins, trunk east on M6 and
       M7, then an H whose two cells stand between the pins of a pair
     - 4
     - 170
     - 205
     - 10
   * - partition pin to its clk_tx registers, tree on M4 and M5, nothing at
       its root
     - 5 to 6
     - 125 to 165
     - 330 to 370
     - 40
   * - partition pin to its word register: divider flop at the clock entry,
       inverter, mux and tree
     - 4 and flop
     - 175
     - 380
     - 10
   * - word staging registers, behind delay cells on their own leaves, at or
       after the word register
     - 1 to 2 more
     - 175 to 185
     - 380 to 390
     - 10
   * - root mux to the top's registers, tree over the macro region on M6
     - 8 to 9
     - 260 to 310
     - 295 to 345
     - 50
   * - root mux to the SRAM clock pins, leaves of the register tree
     -
     - 260 to 310
     - 295 to 345
     - 50
   * - clk_cfg register file: /2 divider on a tap of the core tree, 40 ps
       ahead of the mean core clock register
     -
     -
     - about 280
     - 20

Every clk_tx register of both levels then lies between 295 and 390 ps, a
spread of 95 ps against 100, and the top's registers end at 345 ps against
350. The read registers (top, 295 to 345 ps) lead the channel input
registers (330 to 370 ps) by about 30 ps, which the top covers with hold
delay on ``row_data`` where the wire does not. The word clocks see only the
mismatch of the two H halves (10 ps) against their 50 ps. The crossing pairs
are within their 100 ps: the register file to ``config_shadow`` about 40 ps,
and the staging registers to the word register under 15 ps.

.. list-table::
   :header-rows: 1

   * - skew figure
     - limit (ps)
     - planned (ps)
   * - within a partition, each clock
     - 80
     - 60 (clk_tx, staging included), 10 (clk_dac)
   * - clk_tx across the levels, slow and fast corners
     - 100
     - 95, 60
   * - register file (clk_cfg) to ``config_shadow`` (clk_tx), and back
     - 100
     - 40
   * - word staging (clk_tx) to word register (clk_dac)
     - 100
     - at most 15, capture first
   * - the four forwarded word clocks at ``dac<n>_clk``, slow and fast corners
     - 50
     - 10

The shaper input registers have a tree of their own, hung from the core
tree where they land 50 ps ahead of the mean of the top's other registers.
Their inputs' minimum delay of 0 ps counts from the register nearest the
mean arrival, so a register at the mean needs about 48 ps of hold delay at
the slow corner and 30 ps at the fast one (the early and late split of its
clock, the 8 ps uncertainty and the hold time). With the lead, one of the
kit's hold cells covers each input.

As built
--------

The budget was reviewed before the trees were rebuilt (Design review, rows
B1 to B12), and not accepted: it closes with 5 ps to spare and loses that to
the 5% derates. Four rebuilds (runs r07 to r10) and the first release run
(r11) met the top's insertion (345.5 ps) but not the spread across the
levels. In the release, run r12, the top's tree landed about 24 ps later
than in r11 with the same two delay cells at its root, after 32 more inputs
got port buffers, and the insertion missed too. From run r13 the clock step
sets the number of delay cells from the tree's own landing: cells go in
while the latest top register stays within 348 ps on the step's estimate,
which leaves about 10 ps for the later joins and for sign-off's extraction.
Mid arrivals (the mean of early and late) from the project's clock checks:

.. list-table::
   :header-rows: 1

   * - sinks
     - planned, SS
     - r12, SS
     - r13, SS
     - r13, FF
   * - shaper input registers
     - 295 to 345
     - 286 to 295
     - 252 to 267
     - 166 to 178
   * - other top registers and SRAM clock pins
     - 295 to 345
     - 330 to 348
     - 293 to 319
     - 195 to 214
   * - partition registers, staging aside
     - 330 to 370
     - 365 to 383
     - 366 to 382
     - 259 to 270
   * - word staging registers
     - 380 to 390
     - 415 to 429
     - 417 to 429
     - 290 to 298
   * - spread across the levels (limit 100)
     - 95
     - 143
     - 177
     - 131
   * - top insertion, latest late arrival (limit 350)
     - 345
     - 372.3
     - 341.1
     -

Two stages miss their lines. The partition branch reaches the partition
pins about 50 ps later than planned, since its wires, on M6 and M7 at the
width that sign-off extracts, give about 40 ps a segment, and more repeaters
made it later, not earlier (run r10). The staging registers wait for the
word register, about 50 ps behind the rest of the partition. With the top's
registers held within their insertion limit, the spread across the levels
then stays open. The input registers' lead adds the rest.

Revised budget
--------------

The revision removes the two lags at the ends of the spread, and takes one
level off the partition's tree. The top's trees and the partition branch
stay as built in r13. Figures are mid arrivals (the mean of the early and
late arrival at a clock pin) from the project's clock checks, the arrivals
that the skew targets are held on. Timing checks count the 5% derates on
the same paths. Set against each other, the latest late arrival in the
partitions and the earliest early arrival at the top are 124.6 ps apart at
SS and 101.2 ps at FF in r17, which the target would not meet on that
reading.

* The word staging registers stay on the partition's clk_tx tree, with no
  delay cells. They load only at a core edge where the word phase becomes
  3, and the word clock rises only where it becomes 0. A resync reload
  sets the phase to 2, so a load can follow a word clock edge by two core
  edges, never by fewer. The hold check from the staging registers to the
  word register is therefore moved by two core cycles (Constraints), and a
  formal proof backs it. Setup stays a single core cycle. In shift mode,
  where every flop runs on ``scan_clk`` and the exception does not apply,
  the word register's bypass hangs on the clock entry, so that the word
  register lands level with the staging registers, and shift hold repair
  pads any D input that still misses.
* The shaper input registers land at the mean of the top's other
  registers, behind delay cells at the root of their own tree. A register
  at the mean needs about 48 ps of hold delay at the slow corner and 30 ps
  at the fast one, more for the registers of the group that land after the
  mean. Each ``in_data`` port gets an HB3xp67 hold cell as its port buffer
  (about 75 ps at SS and 37 ps at FF on its load), and a pad behind it,
  sized from HB1xp67 up against each input's own slack at both corners,
  covers the rest and the flow's margins. Counted by origin, as in Sizes,
  the port's cell is a port buffer and the pad is the input's one hold
  cell.
* The partition's clock tree clusters up to 64 flops within 80 um, one
  level fewer than with 32, and lands its registers about 20 ps earlier.
* SRAM clock pins that the tree leaves more than 15 ps ahead of the top's
  registers get a delay cell.

.. list-table::
   :header-rows: 1

   * - sinks
     - r15, SS
     - r15, FF
     - budget, SS
     - r17, SS
     - r17, FF
   * - shaper input registers
     - 252 to 267
     - 166 to 178
     - 293 to 319
     - 301 to 310
     - 192 to 203
   * - other top registers and SRAM clock pins
     - 293 to 319
     - 195 to 214
     - 293 to 319
     - 291 to 317
     - 190 to 215
   * - partition registers, staging aside
     - 366 to 382
     - 259 to 270
     - 346 to 362
     - 360 to 367
     - 251 to 260
   * - word staging registers
     - 417 to 429
     - 290 to 298
     - 346 to 362
     - 361 to 367
     - 252 to 259
   * - word register (clk_dac, not in the spread)
     - 405 to 411
     - 278 to 284
     - 405 to 411
     - 419 to 424
     - 285 to 290
   * - spread across the levels (limit 100)
     - 177.0
     - 131.2
     - 69
     - 76.2
     - 69.3

The partition's registers land 14 ps later than the budget, since the
partition pins moved with the top's rebuilt placement. The other clock
figures stay within their limits in r17: the top's latest register at 339.1
ps against 350, the clk_cfg crossing pairs at 67.1 ps at SS and 52.4 ps at
FF, and the word clocks within 2.7 and 2.3 ps. The staging to word register
pairs are 59.6 ps apart at SS and 34.4 ps at FF, capture last, against 100.

Release 2.1 budget
------------------

Release 2.1 holds the clk_tx distribution to margins of its own inside the
limits above, so that a later metal-only change, which reroutes a few clock
and data nets, cannot carry a figure past its limit: the top's latest
register at most 335 ps, the spread across the levels at most 85 ps at SS
and at FF, and each crossing pair (clk_cfg and clk_dac against clk_tx) at
most 85 ps. The latest partition register's late arrival against the top's
earliest early arrival is reported beside them. The project's clock checks
hold the routed layouts of release 2.1 to these margins; the limits stay.

Release 2.0 as built
~~~~~~~~~~~~~~~~~~~~

``make clock-budget`` traces the launch clock path of chosen registers from
the ``clk_tx`` port, with extracted wires, and cuts it into the stages of
the distribution. Arrivals at the end of each stage in run r30 (release
2.0), late / early, in ps:

.. list-table::
   :header-rows: 1

   * - register and stage
     - cells
     - SS
     - FF
   * - port to the root clock mux output (every path)
     - 1
     - 41.9 / 34.4
     - 24.1 / 19.8
   * - latest top register (``row_data``): core tree delay cells
     - 2
     - 93.4 / 79.4
     - 55.6 / 47.6
   * - ... then the top's core tree
     - 7
     - 345.2 / 298.1
     - 236.6 / 205.0
   * - earliest top register (``row_data``), same path
     - 9
     - 325.0 / 281.1
     - 219.8 / 190.6
   * - partition branch: trunk, centre, leaf at the partition pin
     - 2, 1, 1
     - 228.6 / 198.9
     - 160.8 / 140.2
   * - latest gated partition register (gearbox ``second``): tree ahead of the gate
     - 3
     - 327.8 / 284.1
     - 232.8 / 202.3
   * - ... the clock gate
     - 1
     - 355.8 / 307.3
     - 252.5 / 218.6
   * - ... the tree behind the gate
     - 2
     - 417.1 / 358.6
     - 292.6 / 252.8
   * - earliest free partition register (scaler): partition tree
     - 5
     - 389.5 / 336.0
     - 272.9 / 236.4
   * - earliest input register: its tree's delay cells
     - 4
     - 147.8 / 127.6
     - 88.9 / 77.1
   * - ... then the input registers' tree
     - 6
     - 336.3 / 292.9
     - 219.5 / 191.7
   * - register file (clk_cfg): divider at the clock entry
     - 3
     - 127.7 / 107.3
     - 75.0 / 63.2
   * - ... then the clk_cfg tree
     - 4
     - 245.7 / 209.3
     - 156.8 / 134.2

Where the figures come from:

* The partition branch takes 187 ps from the root mux to the partition pins
  at SS, over about 480 um of M6 and M7 in three repeater stages. The
  repeater counts and sizes of trial T8 (run r27) gave nothing faster.
* The clock gates cost one level of the partition tree. The tree builder
  hangs each gate on a leaf of the free tree, so a gated register passes
  three buffers, the gate and two buffers behind it (188.5 ps from the pin),
  where the earliest free register passes five buffers (160.9 ps). That
  level, about 28 ps at SS, is the 20 ps that the gates added to the
  partition's registers against release 1.3, and it sets the latest
  register of every level.
* The spread across the levels runs from that gated register to the top's
  earliest register, and the top's insertion from the port to its latest.
  On r30's partition (mid 387.9 ps) a top whose latest register arrives at
  335 ps late (about 311.5 ps mid) meets both margins only if its
  registers lie within about 9 ps of each other.
  The top's tree builder left them 20 ps apart in r30, and the whole delay
  cells at its root (19 to 24 ps each) moved the top by a step that its
  estimate could not place: the clock step's estimate read the latest
  register 4 to 16 ps later than the extracted routes in the builds of runs
  r27 and r33.
* Trials T14 to T17 (run r27) moved the figures through these two effects.
  The partition straps from the core's west edge (T14) rebuilt the
  partition's tree about 5 ps later. The spare cells (T15 to T17) changed
  the top's placement, its tree landed differently, and the whole-cell
  step at its root put the top's latest register at 348.0 or 335.2 ps and
  the spread at 88.9 to 110.4 ps.
* The clk_cfg crossing pairs grew from 66.4 ps (r25) to 91.8 ps (r30) because
  the register file came 21 ps earlier (its latest at 266.8 and 245.7 ps)
  while the core tree came 6 ps later (339.6 and 345.2 ps). In r30 the /2
  divider stayed at the clock entry, since the shift it needed (53.6 ps) lay
  inside the 60 ps window of the tap search, and release 2.0's later core
  tree (aim 351 ps, two faster delay cells) left it further behind.

Design
~~~~~~

* Partition: unchanged. Four structures with the gates as a level nearer
  the root were tried on the partition alone and judged at the clock step
  (run r33): hand-built trees with the gates at the root and the free sinks
  balanced against them (141 to 224 ps), each gate moved up the tree while
  its registers landed late (latest register 197.6 against 190.2 ps on the
  estimate, since the upper nets took the gates' load), the kit's largest
  gate (ICGx8DC, 191.7 ps) and the tree builder's gate copies (none made).
  None brought the latest register earlier.
* Top core tree: the clock step places whole delay cells at the root. Its
  estimate read the latest register 13.4 and 16.0 ps above the extracted
  routes in trials A and C of run r33, so it aims at 335 + 13 = 348 ps on
  the estimate; the routed landing, not the estimate, sets the figure.
* Leaves: the clock step evens the top's leaves on its estimate to within
  3 ps of the latest (a delay cell, another size or the slower threshold
  voltage).
* Routed landing: after the first detailed route, on the extracted wires,
  each delay cell at the roots of the input registers' tree and of the core
  tree takes the size and threshold voltage, from BUFx24 SLVT to BUFx3 LVT,
  that lands the tree's latest register nearest below 332.5 ps (334 ps less
  1.5 ps for the wires routed again). Each leaf that drives register clock
  pins alone and lands more than 3 ps ahead of the latest leaf is then
  lifted towards it, in the size that brings its latest register nearest
  below it (the sizes of one leaf span about 24 ps, trial F of run r33),
  leaves past the aim come back below it, and the
  SRAM clock pins on leaves of their own come no earlier than the earliest
  register. The partition pins and the divider taps are left alone. The
  touched cells are legalized and routed again, and a second pass corrects
  the first on the new routes. After the final route, the roots' cells and
  the leaves past 334 ps or more than 3 ps ahead of it take the other
  threshold voltage of their size where that lands nearer below 334 ps;
  the twin has the footprint and pins of its cell, so no wire moves. Hold
  is judged after it on the final layout (Verification).
* Shaper inputs: the landing moves the input registers' leaves by a few
  picoseconds, so the routed hold repair may find an input short again. The
  HB3xp67 at each ``in_data`` port counts as its port buffer (Sizes); where
  the repair puts two cells in series behind it, the first stays alone, in
  the smallest of the kit's hold cells that meets the margin, or in the
  largest, which the route stage's log names, since the specification
  allows one hold cell on each input.
* clk_cfg: the /2 divider moves to the core tree tap where the register file
  lands 10 ps ahead of the mean core clock register, with a tap window of
  10 ps. Its bypass follows it in shift mode as before.
* Spare cells: none on a clock tree (Spare cells of release 2.1).

Budget of release 2.1, mid arrivals (the mean of early and late), at SS:

.. list-table::
   :header-rows: 1

   * - sinks
     - budget (ps)
     - from
   * - partition registers
     - 353 to 378
     - release 2.0's partition tree behind the partition branch as release
       2.1 routes it (trial I of run r33); the branch comes about 9 ps
       earlier than in r30 (228.6 to 220.1 ps late at the pin), since the
       landing routes the clock entry net again
   * - top registers and SRAM clock pins
     - 296 to 312
     - latest late arrival at most 334 ps; the mid arrival of the latest
       register runs about 22 ps below its late one in trial I
   * - spread across the levels
     - at most 82
     - 378 less 296
   * - register file (clk_cfg)
     - about 10 below the core clock registers' mean
     - the divider's tap
   * - staging to word register (clk_tx to clk_dac)
     - under 50
     - unchanged (46.6 ps in r30)

The top's registers must then lie within 16 ps of each other at SS. The
tree builder left them 19.6 ps apart in r30; the landing lifts the early
leaves towards the latest one, and what stays is the sizes' step, the
leaves already at their slowest size, and up to 4 ps among the registers
of one leaf. At FF the figures scale by
about 0.7, and the spread by less (75.9 ps in trial I).

Release 2.1 as built
~~~~~~~~~~~~~~~~~~~~

Run r35 built release 2.1 from a clean checkout, with the flow of trial M
of run r33 (its final layouts are byte-equal to M's). Arrivals from the own
clock checks, SS / FF:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r30)
     - budget 2.1
     - release 2.1 (r35)
   * - partition registers, mid (ps)
     - 362.7 to 387.8 / 254.7 to 272.7
     - 353 to 378
     - 354.4 to 379.7 / 249.7 to 267.5
   * - top registers, mid (ps)
     - 303.0 to 322.6 / 200.4 to 221.5
     - 296 to 312
     - 294.7 to 312.4 / 190.1 to 209.3
   * - SRAM clock pins, mid (ps)
     - in the top's range
     -
     - 295.5 to 306.6 / 193.2 to 208.2
   * - top insertion, latest late arrival (ps; margin 335, limit 350)
     - 345.2
     - at most 334
     - 334.2
   * - spread across the levels, mid (ps; margin 85, limit 100)
     - 84.9 / 72.3
     - at most 82
     - 85.0 / 77.4
   * - clk_cfg crossing pairs (ps; margin 85, limit 100)
     - 91.8 / 71.8
     -
     - 38.1 / 30.6
   * - clk_dac crossing pairs, staging to word register (ps)
     - 46.6 / 26.3
     - under 50
     - 46.6 / 26.4
   * - latest partition register late against earliest top register early (ps)
     - 136.0 / 105.8
     - reported
     - 134.5 / 109.4
   * - word clock spread at ``dac<n>_clk`` (ps; limit 50)
     - 4.0 / 3.5
     -
     - 3.5 / 3.0

The top's registers came within 17.7 ps of each other at SS (19.6 ps in
r30): the earliest is a shaper input register whose leaf was already at
its slowest size, and the leaves of one size step apart keep a few
picoseconds between them. The spread therefore meets its 85 ps margin only
to the rounding of the check (the check fails it, and it stands in the
pending list), and the top's insertion keeps 0.8 ps of its margin; both
keep 15.0 and 15.8 ps to the specification's limits. A smaller spread needs
either an earlier partition (its gated registers, Release 2.0 as built) or
a top tree whose early leaves can come later than their slowest size: a
delay cell ahead of such a leaf on the routes, which the landing does not
yet place.

Power grid
==========

The grid has M1 and M2 rails and M5 and M6 straps. M8 and M9 form the mesh,
fed from bumps that the analysis takes as power sources. M7 carries only the
via stacks from M8 to M6, outside the reserved tracks. The partition has M1,
M2 and M5, with its supply pins on M5, which the top meets from M6 at every
crossing.

The rails are 18 nm wide, so a row that ends beside a macro must not run far
past its last strap. In the sign-off drop analysis of the layout with an M5
strap every 10.8 um, 10 um of rail beyond the last strap cost 12 mV at the end
of a row beside SRAM column B. Each rail therefore has an M5 strap every
5.4 um. The partitions take their current from the top's M6 straps along their
own M5 straps, so M6 also has a strap of each rail every 5.4 um. The via
columns from M8 to M6 stand every 12.288 um, between the reserved bands. The
M8 and M9 straps are 2.0 um wide, the widest that the layers allow. M9 keeps
one strap of each rail every 20 um under the bumps, and M8, which no bump
constrains, has one every 10 um.

The specification's static drop of 3% a rail is shared out between the
levels, since their drops add. The top's share is larger because it carries
the SRAMs and the long M6 straps.

.. list-table::
   :header-rows: 1

   * - level
     - static drop a rail
   * - top
     - 2.5%
   * - partition
     - 0.5%
   * - sum
     - 3%

The analysis assumes 3 mW for each SRAM, 48 mW for the sixteen, all in the
two SRAM columns. The activity for the rest comes from the sustained
workload of the testbench.

In the partition, the first M5 strap of VSS stands 2.7 um and that of VDD
5.4 um inside the core's west edge, so the VDD rails west of it are fed from
one end only. Release 1.1 put clock leaf buffers (BUFx12, 64 flops each) on
several of those rail ends, where the drop reached 3.48 mV (0.497%). Release
1.2 adds M4 stubs from the strap's via stack to each such rail end, tied to
the rail every 2.7 um at most (Engineering change 1.2), which took the drop
to 1.72 mV (0.25%). A later layout should start the straps closer to the
edge instead.

Power
=====

Release 2.0 keeps the function of release 1.3 exactly, ID 0x4453_0003
included, and lays out both levels again from the RTL with clock gates in
the partition. Its power targets are checked by the sign-off's power check
at the typical corner on the workload run of the testbench, with 3 mW
assumed for each SRAM. Every other target of the specification still
applies, and the outline, the ports, the pin orders and the pins and arcs
of the DAC timing view stay as in release 1.3.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.3, run r25 (mW)
     - release 2.0 target (mW)
     - expected (mW)
   * - partition
     - 20.0
     - 17.0
     - 14.7
   * - top, with four partitions and 16 SRAMs
     - 242.4
     - 228.0
     - 221

The partition outline stays at 77.760 by 125.28 um, the die of the routed
partition of release 1.x. The staged word, the tails, the history and the
spill lose their load multiplexers, so the synthesized cell area falls from
4,189 to about 3,938 um2, and the partition stands at a lower utilization
than in release 1.3, under the 56% ceiling. The power targets are consistent
only while each partition stays under 16.4 mW: four partitions at 17.0 mW
and the rest of the top at its 162.4 mW of release 1.3 would give
230.4 mW.

Register groups
---------------

In release 1.3 the partition's flops drew 10.27 mW of its 20.01 mW and its
clk_tx tree buffers 3.35 mW (run r25). Most of the flops' power is internal
power at the clock pin, which is drawn at every edge whether the flop loads
or not. The duty of a group is the share of core cycles in which its gate
enable is true, measured on the RTL over a steady stream of back-to-back
blocks (run r27). The gearbox and delay line groups have one gate a
sub-lane and each tail row has one, 22 gates a partition.

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - gate enable
     - power in r25 (mW)
     - duty
     - saving (mW)
   * - ``gearbox`` head word
     - 992
     - ``write_head`` or ``take``
     - 1.490
     - 0.470
     - 1.03
   * - ``gearbox`` second word
     - 992
     - ``write_second``, ``carry_second`` or ``take``
     - 1.435
     - 0.854
     - 0.27
   * - ``gearbox`` spill
     - 224
     - ``carry_spill``
     - 0.302
     - 0.048
     - 0.39
   * - ``skew_delay_line`` staged word
     - 992
     - ``word_stage``
     - 1.471
     - 0.250
     - 1.54
   * - ``skew_delay_line`` history and active offset
     - 172
     - ``rst`` or ``word_stage``
     - 0.255
     - 0.250
     - 0.26
   * - ``overlap_add`` first tail row
     - 512
     - ``tail_first_load``
     - 0.672
     - 0.016
     - 0.92
   * - ``overlap_add`` second tail row
     - 512
     - ``tail_second_load``
     - 0.672
     - 0.016
     - 0.92
   * - gated groups
     - 4,396
     -
     - 6.297
     -
     - 5.33

The saving is modelled on the r25 figures. A gated flop keeps its duty of
its internal power, and so do the leaf buffers behind its gate, whose power
is shared out by clock sinks. Where the enable is the register's whole load
condition (staged word, history, tails), the load multiplexer goes away as
well. The gearbox words keep theirs, since their per-slot write conditions
stay. Each gate costs about the clock power of one flop of its group. The
tails save more than their flops draw, because their share of the leaf
buffers (0.26 mW each) is saved with them.

The gated groups save about 5.3 mW, which leaves 14.7 mW a partition
against the target of 17.0 mW. The model leaves out the tree above the
leaf buffers, the enable logic and the energy of data changes in the
cycles that load. A trial build with ICGx1 gates gave 14.8 mW in the
sign-off's power check (run r27). The top counts each partition at its own
figure, and the rest of the top (162.4 mW in r25) does not change with the
gates, so four partitions at 14.7 mW give about 221 mW against 228.0 mW.

Ungated registers
-----------------

Four groups of the partition load in every cycle of a steady stream and
keep a free clock: the channel input data (512 flops, 1.30 mW), the
overlap-add sums (544, 1.34 mW), the codes (256, 0.63 mW) and the word
register on clk_dac (992, 0.50 mW). At the specified throughput they load
in every cycle, the codes in 97% of them, so a gate would save almost
nothing and would still add a level to the tree.

The top's input and read registers (2,048 flops each) load in nearly every
cycle for the same reason. The settings copy in ``config_shadow`` (0.12 mW)
and the register file (0.08 mW) load rarely, but gating them could save at
most about 0.2 mW, under 0.1% of the top. The top's clock tree script
builds trees only on the nets that it names, so a gated net there would
need a tree of its own. The top therefore has no clock gate.

Clock gates
-----------

``clock_gate`` holds the kit's integrated clock gate ICGx4_ASAP7_75t_SL,
and every gate of the partition is one of these.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``
     - input
     - the partition's clk_tx
   * - ``enable``
     - input
     - load condition of the group (Register groups)
   * - ``test_enable``
     - input
     - the partition's ``scan_en``, which opens the gate
   * - ``gclk``
     - output
     - clock of the group

The latch of the gate is open while ``clk`` is low and holds ``enable`` or
``test_enable``, and ``gclk`` is ``clk`` ANDed with the latched value. A
change of the enable while ``clk`` is high reaches ``gclk`` only after the
next falling edge, so ``gclk`` passes whole high phases of ``clk`` and
never a glitch. In functional mode and in capture (``test_mode`` 1,
``scan_en`` 0) each gate follows its enable, and in shift every gate is
open (Scan).

Every enable comes from registers through a few gates. ``word_stage`` and
the tail loads are registers, and the gearbox conditions are logic of its
fill registers and of registered controls (``word_stage``, ``word_flush``,
``rst`` and the code valid and start). Each enable is checked against the
gate's clock pin at the slow corner by the clock gating check, on the setup
and hold arcs of the gate. The gate stands at the root of its group, so its
clock pin is about 60 to 110 ps ahead of its registers' clock pins, and
the enable path loses that much of the 888.9 ps cycle.

Clock tree synthesis places each gate at the root of its group and balances
the gated branches against the free sinks of clk_tx. The gates add one
level to the partition's tree. In a trial build (run r27) its latency rose
from 145.5 to 148.5 ps in release 1.3 to 158 to 176 ps in the clock tree
report, and the partition's registers landed about 20 ps later. Groups
split into gates of about 64 registers (72 gates) made the tree deeper
still (173 to 200 ps), so each group keeps one gate at its root. The x4
SLVT gate took the mean arrival of the partition's registers from 179 ps
with an ICGx1 LVT gate to 167 ps. In the routed partition the gated and
free groups land within about 20 ps of each other, against the 80 ps
limit.

With the partition's registers later, the spread of clk_tx across the
levels (mid arrivals, limit 100 ps) reached 101.3 ps with the top's tree
of release 1.3 (run r27). In release 2.0 the top's core tree takes its
delay cells from the SLVT buffers BUFx12_ASAP7_75t_SL and
BUFx16f_ASAP7_75t_SL, about 19 ps each on the clock step's estimate against
24 ps for the LVT cell, and aims its latest register at 351 ps on that
estimate. The aim lies above the 350 ps limit because the routed top read
its latest register up to 7 ps earlier than the estimate in the trial
builds of run r27 (3.9 ps earlier in the release build, run r30), though
1.6 ps later in one of them (T15). The limit is judged on the routed layout by the own insertion
check, not by the aim. The shaper input registers keep the LVT cells of
their own tree. The clock gate pins are not sinks of any skew or insertion
figure, which count register clock pins alone.

The gates and the later partition take most of the room that release 1.3
had between the spread and the top's insertion limit (76.3 ps and 339.6 ps
in run r25). Both margins are thin in release 2.0, and a change to either
layout can move the top's delay cells by one step. The README gives the
figures of the release's own run.

The hold exception from the staging registers to the word register, two
core cycles (Constraints), still holds with the gated staging clock.
``word_stage`` is a register, set one edge ahead of the edge at which the
word phase becomes 3, and the staging registers of release 1.3 loaded at
exactly the edges at which it was set. The gate latches ``word_stage`` while
clk_tx is low before such an edge and passes that edge alone, so the gated
registers load at the same edges and the function is unchanged. The formal
proof ``staging_hold`` (``make proofs``) models the gate's latch and shows
that the gated staging registers change only at a core edge where
``word_stage`` was set, and never at a word clock edge or the core edge
after one, with reset and ``word_sync`` free at every step, so the reload
after a resync, a flush or a reset is covered. A bad variant whose staging
gate is always open fails it.

Scan
====

Every functional flop but the synchronizer flops becomes a scan flop after
the floorplan, and the chains are stitched by location after a first global
placement. Each chain holds one clock domain, at most about 1,000 flops, and
no chain ends on a synchronizer. The partition chains go straight to their
own top pins.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - domain
     - planned flops a chain
   * - partition
     - 7
     - clk_tx
     - about 870
   * - partition
     - 1
     - clk_dac
     - 992 (word register)
   * - top
     - 7
     - clk_tx
     - about 650
   * - top
     - 1
     - clk_cfg
     - about 200

In shift mode ``test_mode`` puts scan_clk on every flop through the root mux
and the divider muxes. Every clock gate of the partition is open in shift,
because its test enable is ``scan_en``, and in capture it follows its
enable (Clock gates). The latches inside the gates are not scan cells and
stand in no chain. Release 2.0 builds the top from the RTL, so the two
response registers of release 1.3 (Scan of release 1.3) are ordinary scan
flops in the clk_cfg chain. Shift leaves the counters and dividers at scanned
values (finding R8), so both resets must be applied after shift, as at
power-up.

Size
====

The partition flops follow from the datapath. The table counts them at the
chosen ``DELAY_DEPTH`` of 6.

.. list-table::
   :header-rows: 1

   * - register
     - flops
   * - channel input (row data, row controls, settings, ``word_sync``, ``tx_rst``)
     - 539
   * - rotation and overlap-add (32 sums of 17 bits)
     - 544
   * - tail (64 samples of 16 bits)
     - 1,024
   * - codes (32 of 8 bits)
     - 256
   * - gearbox buffer (4 sub-lanes of 69 samples of 8 bits)
     - 2,208
   * - offset history (4 sub-lanes of 5 samples of 8 bits)
     - 160
   * - word staging
     - 992
   * - word register
     - 992
   * - total, before counters and control
     - 6,715

Trial synthesis of the partition at depths from 4 to 16 gave 29,979 to
32,796 cells (run r01), all above the estimate of 25,000. Depth 6 came
nearest, with 29,979 cells, 20% over the estimate. The estimate had the
offset selection growing with the depth, but a ``DELAY_DEPTH``:1 selection
of each staged bit maps to a few AND-OR cells whatever the depth, so the
depth moves the count little. Most of the partition is elsewhere, in about
6,800 flops, about 3,600 inverters behind flops that have only an inverted
output, and the arithmetic of the read rotation, overlap-add and scaling.
No function was cut or added to bring the count nearer the estimate, so the
partition stays above it.

The first synthesis of the top gave 17,713 cells, including the 16 SRAMs and
the four partition instances, so 17,693 standard cells, with 4,486 flops
(input and read registers, shadows, register file). The estimate was 19,000
cells and about 4,700 flops. That synthesis has no run record yet.

Sizes
-----

The planned sizes were first set from synthesis alone (19,000 cells at the
top, 25,000 in the partition). Layout adds port buffers, clock and scan
enable trees, hold cells and repair cells, and at the top these outnumber
the synthesized cells. The placed sizes below are the plan; each level's
count is split by ``make cell-counts``, which names a cell's origin from the
name the layout flow gives it. Repair cells replace some synthesized cells,
so the synthesized line is smaller than the synthesis.

.. list-table::
   :header-rows: 1

   * - cells
     - partition
     - partition, r17
     - top
     - top, r17
   * - synthesized
     - 29,900
     - 29,885
     - 15,900
     - 17,241
   * - port buffers (the DAC ports and the shaper inputs' hold cells at the
       top)
     - 26
     - 34
     - 6,110
     - 6,110
   * - clock trees
     - 200
     - 178
     - 450
     - 332
   * - scan enable trees
     - 300
     - 304
     - 190
     - 189
   * - hold cells on the shaper inputs, at most one an input
     -
     -
     - 2,050
     - 1,715
   * - other hold cells (scan paths, partition inputs, SRAM pins)
     - 3,900
     - 3,886
     - 1,050
     - 894
   * - timing and slew repair (repeaters on the long buses)
     - 725
     - 724
     - 20,500
     - 19,817
   * - placed
     - 35,050
     - 35,011
     - 46,250
     - 46,298

The revised clock budget (Clock tree) moved three lines. The shaper inputs'
port buffers are hold cells of the kit, one an input, which adds 2,048 port
buffers at the top. The partition lost the word register's hold cells and
the staging registers' delay cells, and its tree lost a level. Of the top's
2,048 ``in_data`` inputs, 1,715 have one pad, 26 have one hold cell that
the repairs put in, and the rest none; no input has two. The repair cells
on these inputs are counted with the repairs by ``make cell-counts``, which
names a cell's origin from its name. In the partition, most hold cells sit
on the ``row_data`` inputs and on scan paths. At the top, most repair cells
are repeaters on the 2,048-bit buses between the west edge, the SRAM
columns and the partitions on the east edge.

Verification
============

The specification and a bit-exact reference model (``model/``) come before
the RTL. The model generates the test cases in ``tests/cases/``, with the
expected staged word of every word slot of every channel.

Benches
-------

The top-level testbench is self-checking and written from this specification
by someone other than the RTL's author. It runs in Verilator and in the
simulator. Every run checks every word of every channel, against the
expected words where it replays a test case and against the bench's own model
of this specification elsewhere. A replayed case also has its latency figures
checked. The ten runs, selected with ``+test=NAME``, are:

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - the workload case, then blocks in any start phase not yet seen;
       reports ``cycles_per_block``, ``samples_per_block`` and
       ``latency_cycles`` (goal ``bench_latency_cycles``) and gives the
       activity for power
   * - ``settings``
     - the settings case, offsets above the range on full and partial writes
       with read-back, and settings written while the previous block is in
       flight
   * - ``gaps``
     - the gaps case (pauses inside and between blocks, offset 5 on sub-lane
       1 across a gap), then sixteen blocks with gaps of 0 to 220 cycles and
       settings changed between them
   * - ``framing``
     - the framing case, an early start while the previous block is read,
       entries past the 64th, a block without its start, single status
       events in every phase and write-1-to-clear with byte strobes
   * - ``reset_tx``
     - tx reset in mid-traffic with an AXI write open, a RESYNC written
       during the reset, entries ignored, first entry accepted at edge k+3
   * - ``reset_cfg``
     - cfg reset in mid-traffic with a write and a read open, AXI outputs low
       from the assertion, first handshakes after release, defaults
   * - ``reset_both``
     - both resets in mid-traffic, clocks held, first handshake and first
       entry after release, every forwarded clock restarting after an idle
       word
   * - ``resync``
     - RESYNC writes in traffic with all partitions in phase, with varied
       data and strobes, and no change at any port
   * - ``axi``
     - identification and defaults, read-only and unmapped addresses, byte
       strobes, a read and a write of one register on one edge, back-to-back
       accesses and responses held back by the master
   * - ``dividers``
     - all five dividers in phase and the four channels equal after
       power-up, after each reset alone, after resync writes in every phase,
       after scan shift followed by both resets, and after both resets
       released in either order

The bench also asserts, for each channel, that while the forwarded clock
runs the word on ``dac<n>_data`` changes only at the core edge that follows
a rising edge of ``dac<n>_clk``. This assertion backs the multicycle of 3 on
the top's word buses (Constraints). The one change it allows with the clock
stopped is the idle word taken after a hold. The corner-turn carries two
assertions in the RTL, checked in every run: ``no_read_during_write``, that
no set is read and written in one cycle, and ``open_block_not_read``, that no
read is issued to a set that holds an open block.

The partition has a bench of its own, used for its mutants, with four runs:

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - 38 blocks with random scale and offsets, gaps of 0 to 90 cycles, and
       offsets at and above ``DELAY_DEPTH``-1
   * - ``sync``
     - in-phase ``word_sync`` pulses in traffic, holds of several lengths
       with ``tx_rst``, and the word clock in test mode
   * - ``flush``
     - ``word_sync`` pulses in each wrong phase while blocks are in flight,
       then one back into phase, four flushes in all (case C3)
   * - ``reset``
     - ``tx_rst`` with rows in flight and with a partial word in the
       gearbox, then blocks that start from a zero tail, history and offset

All ten top runs and all four partition runs pass in Verilator and in the
simulator at the time of writing.

Own checks
----------

The project's own checks cover what the sign-off command does not measure.
``make checks`` runs them all on the final databases of both levels and
fails when any of them fails or does not run:

.. list-table::
   :header-rows: 1

   * - check
     - measures
   * - flat timing
     - setup at the slow corner and hold at both corners across the levels,
       in both modes, with each level's netlist and parasitics
   * - clock skew
     - skew within each partition and at every crossing flop pair across
       the levels, slow and fast corners
   * - insertion delay
     - insertion delay of every clock at the slow corner
   * - word clocks
     - spread of the four forwarded word clocks at the top ports, slow and
       fast corners
   * - SLVT share
     - SLVT cells at most 35% of the standard cells of each level
   * - partition area
     - utilization of the placed partition and the width of the channels
       between partitions
   * - dividers
     - the ``dividers`` run of the top bench, four-state in the simulator
       and two-state in Verilator
   * - scan shift
     - a shift simulation through every chain of both levels on the
       netlists
   * - reset X
     - a short four-state simulation in which no control output is unknown
       after reset
   * - reset paths
     - every endpoint that ``tx_rst_n`` or ``cfg_rst_n`` reaches on the top's
       final netlist, with the timer searching through the clear arcs: only
       the synchronizers, the flop after each and the gated AXI outputs

A CI check also holds the placed design and the flow settings to the
floorplan and scan rules (utilization, keep-outs, pin sides, macro
orientation, chains, routing layers, the M7 blockage share). Each check has
a self-test (``make checks-selftest``) that must fail on a bad input, a
hand-written file under ``tests/cases/checks`` or ``tests/cases/floorplan``,
or for the dividers a copy of the RTL with the wrong counter load. The
layout runs and these checks have not yet been run at sign-off.

Sign-off
--------

Each level is signed off by the installed ``signoff`` command with its own
configuration (``dac_channel`` and ``dac_serializer``), the partition first.
CI runs the lock, design and bench checks on every landing, the early checks
on each level, and the flow through global placement of the partition. A full
rebuild from a clean checkout to GDS, with the sign-off command and the own
scripts, runs outside CI. The design is signed off when one such run gives
SIGNOFF PASS at both levels and the own scripts pass. Until then each miss
stands in ``signoff/pending`` with its figure. Release 1.2 has sign-off
configurations of its own (Engineering change 1.2).

Figures in this document name the run that made them: run r01 for the
partition synthesis and the first synthesis for the outlines and the top
cell count. Every other figure is planned.

Spare cells of release 2.1
==========================

Release 2.1 seeds spare cells again, in the flow rather than in an ECO:
the place stage puts the clusters in after legalization and before the
clock tree, so that the tree, the repairs and the routes are built around
them, and the clk_tx margins are measured with them in. Each cluster holds
22 LVT cells and its tie cell, all 0.27 um high:

.. list-table:: Cluster
   :header-rows: 1

   * - cell
     - count
     - use
   * - INVx2
     - 4
     - polarity, the flop's output and the multiplexer's inverted select
   * - BUFx2, BUFx4
     - 2, 1
     - drive of a longer wire
   * - NAND2x1
     - 3
     - gate on a status or control path, or a reset value
   * - NOR2x1
     - 3
     - gate on a status or control path, or a reset value
   * - AOI21x1, AOI22x1, OAI21x1, OAI22x1
     - 1 each
     - two-level gate in one cell
   * - AO22x1
     - 1
     - 2:1 multiplexer, for a load enable
   * - SDFHx1
     - 4
     - register bits
   * - TIELOx1
     - 1
     - ties every spare input low

The change of release 1.3 found no flop, INVx2 or NOR2 left in the west
clusters of release 1.2, which held one flop, two INVx2 and two NOR2 each.
Each cluster of release 2.1 therefore holds four flops, four INVx2 and
three NOR2: two register bits with a load enable and their gates, or four
bare bits.

A spare flop's clock pin is tied low with its other inputs, and the flop
stands on no scan chain. On a tree leaf it would draw clock power at every
edge and load the leaf, whose registers the routed landing balances to a
few picoseconds; with its clock tied, a change that takes it routes the
clock from the nearest leaf of its domain, as release 1.3's change did, and
leaves it out of scan, as release 1.3's flops were. The floorplan check
counts such flops apart from the chains and fails on a spare flop whose
clock is not tied.

.. list-table::
   :header-rows: 1

   * - level
     - cluster
     - anchor (the mean place of the named logic)
   * - top
     - ``regfile``
     - ``axi_regfile``
   * - top
     - ``input``
     - the shaper input registers of ``input_port``
   * - top
     - ``control``
     - the corner-turn control: sequencer, bank addresses and row flags,
       the SRAMs and the read data registers left out
   * - top
     - ``shadow``
     - ``config_shadow``
   * - top
     - ``read``
     - the read data registers, moved to the SRAMs' east edge
   * - partition
     - ``gearbox``
     - the four sub-lanes' gearboxes
   * - partition
     - ``skew``
     - the skew delay lines' offset control and their clock gates
   * - partition
     - ``scaler``
     - the scale, round and clip register

Each cluster fills the free sites nearest its anchor within 10 um in x and
y, so that a spare cell is at most about 15 um from the anchor, a few
picoseconds of wire at 1,125 MHz. The anchor is the mean place of the
logic, as in release 1.2. For the register file this lies about 30 to
45 um west of the bulk of its cells, which a tenth of its cells at the west
ports pull aside; the median place (trial K of run r33) moved the top's
placement and its clock tree and was not taken. That gives 66 spare cells (69 with the
tie cells) in each partition against release 1.2's 45, and 110 (115) at the
top against 105. ``make spare-map`` writes the spare map of the final
layouts (level, cluster, cell, kind and place) and checks the counts, the
kinds of each cluster, the ties and the reach; it is one of the own checks
of ``make signoff``.

Release 2.2
===========

Release 2.2 changes the register file alone: its registers and
``resync_pulse`` take registered state only, and the synchronizer output
drives the output gates alone (Resets and modes). The constraints of the top
time the path from ``cfg_rst_n`` through the gate to the AXI outputs, with
the timer searching through the clear arcs (Constraints). Software sees no
change, and the ID keeps revision 3. The partition's RTL, constraints and
flow settings are those of release 2.1, and its layout is byte for byte that
of release 2.1 (run r37). The top is laid out again from the RTL with
release 2.1's flow settings, spare cells and clock margins, and is signed
off by its own configurations (``dac_channel_2.2``, ``dac_serializer_2.2``),
with release 2.1's power goals.

The new top netlist moved the clock step's choice for the core tree's root
delay cell, which shares the root mux output with the partition trunk, from
BUFx10 to BUFx12f. The heavier load makes the root mux and the trunk 4.8
and 3.7 ps slower at SS, and the partition pins land 9.4 ps later (run r37,
against a byte-equal rebuild of run r35's layout), so the clk_tx spread
across the levels reads 91.0 ps at SS against release 2.1's 85 ps margin,
within the 100 ps limit (signoff/pending).

Engineering change 1.2
======================

Release 1.2 changes two things that are seen at the ports: the DAC codes
become offset binary, and the ID register reads a new revision. Both are
made as an engineering change (ECO) on the routed layouts of release 1.1,
which run r17 built and signed off, and everything else at both levels
stays as that layout has it. Scaling, rounding, clipping, word order, offsets,
latency and throughput do not change.

Changes in the logic
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - level
     - where it is made
     - cones that change
   * - codes on ``dac<n>_data`` are y + 128, idle code 0x80
     - partition, the same in all four copies
     - ``word_register``, bit 7 of each code inverted between the staging
       register and the word register
     - the 124 word register bits that carry bit 7 of a code
   * - ID reads 0x4453_0002 instead of 0x4453_0001
     - top
     - ``axi_regfile``, the ID constant at the read multiplexer
     - bits 0 and 1 of the ``axi_rdata`` register

The datapath stays two's complement up to the staging register
(Overlap-add and scaling), so the scaler, the overlap tail, the gearbox and
its idle fill, the delay history and the staging register are as in release
1.1. The word register has no reset. The idle words that follow a reset
(Hold and start) come from zero codes in the staging register, so they now
reach the DAC as 124 codes of 0x80 where release 1.1 sent 124 codes of
0x00. Of the ID value only bits 1 and 0 differ. No cone other than those in
the table is expected to change.

The hold exception from the word staging registers to the word register
(two core cycles, Constraints) stays, and so does its proof. The staging
register has no reset and loads only with ``word_stage``, so it changes at
no other edge, a reset included. The change takes the inverter off each of
the 124 paths, which shortens them in shift mode, where the exception does
not apply (Procedure). Setup keeps its single core cycle, and the DAC budget
at the pins is unchanged.

Sources and build
-----------------

Release 1.2 is built from its own copy of the sources in
``build/release/1.2``, which make derives from ``rtl/``, ``tb/`` and
``model/`` of release 1.3 by a reverse patch (Engineering change 1.3,
Sources and build). The layout flow is that of release 1.1, so that make
still rebuilds the routed databases of release 1.1 from committed files.
The synthesis, benches and sign-off of release 1.2 read the copy, whose
benches and cases expect offset binary codes and ID revision 2.

Procedure
---------

The ECO of each level is a chain of make stages. The partition goes first,
because the top reads its new views. The chain starts from the level's
routed database of release 1.1 and ends in a routed database, GDS,
extracted parasitics and views, in ``build/LEVEL/eco``, beside the release
1.1 build, which stays as it is:

#. Make rebuilds the routed database of release 1.1 with the unchanged
   flow. Its final DEF must have the SHA-256 of run r17's, and its route
   report the same figures, both kept in ``eco/release_1.1.txt``.
#. The patched RTL is synthesised with the script and inputs of release
   1.1; at the top, that includes the partition views of release 1.1.
#. The synthesised netlists of release 1.1 and of the patched RTL are
   compared. An endpoint is an input pin of a register or macro, or an
   output port, and its cone is traced back to register and macro outputs,
   input ports and tie cells. Both netlists are simulated on the same 4,096
   random values of those leaves, with each register's QN the complement of
   one drawn state, and an endpoint whose values differ has a changed cone.
   Synthesis of the patched RTL changes the structure of many cones that
   keep their function, so cones are not compared by structure. The changed
   endpoints must be exactly those in ``eco/expected.txt``: the 124
   word register sign bits, and read data bits 0 and 1 at the top.
#. Each changed cone is built from the new netlist down to the first net
   whose values a gate of the routed layout already gives, so the patch
   reads the layout's own registers, ports and gates. The old input net of
   each changed pin is released, and every cell that drives nothing
   afterwards is removed, back through the old cone, whatever its origin
   (synthesis, repair or hold cells), with registers, macros, the clock
   tree and dont_touch cells kept. Equal values on random patterns are no
   proof, so the sign-off's equivalence check proves the final netlist
   against the resynthesised netlist, and its RTL check against the
   patched RTL.
#. Fill and decap cells are removed, the spare cells are added (Spare
   cells), and the new cells are put on free sites next to what they
   connect to. Every cell of the start is locked while they are legalised,
   and the stage fails if one has moved.
#. In the partition, every VDD or VSS rail that runs further west of its
   net's first M5 strap than half the strap pitch gets a stub on M4 under
   the strap's via stack, out to the rail's west end, tied down to the rail
   by copies of the strap's own lower vias at most 2.7 um apart (Power
   grid). The signal and clock nets within a strap pitch of a new shape
   are routed again with the rest.
#. The nets whose pins changed lose their wires and are routed again by
   incremental global routing and detailed routing.
#. Hold in shift mode is repaired on the extracted wires, with the scan
   enable left free, because sign-off times a scan flop's data pin in shift
   mode (Scan) and the patch takes an inverter off the 124 staging-to-word
   paths. Ends under a 5 ps margin at the partition and 3 ps at the top get
   hold cells, which are legalised with every other cell locked.
#. Fill and decap cells go back over the whole core, the design is routed
   once more, and the stage writes the final DEF, netlist, reports, GDS,
   extracted parasitics and views.

Each step's figures are in the stage's reports: ``patch.txt`` (changed
endpoints and their sources), ``eco_changes.txt`` (cells added and removed
by name, spare clusters), ``eco_hold_changes.txt`` (hold cells),
``eco_start.report.txt`` and ``eco.report.txt`` (the flow's timing, cells
and utilization before and after, read in one way). The run records give
them for each build.

Sign-off of release 1.2
-----------------------

Each level has a sign-off configuration for release 1.2 beside its release
1.1 configuration, which stays as it is.

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - name
     - start of the [frozen] table
   * - partition
     - ``signoff/dac_channel_eco.toml``
     - ``dac_channel-eco``
     - the routed partition of release 1.1
   * - top
     - ``signoff/dac_serializer_eco.toml``
     - ``dac_serializer-eco``
     - the routed top of release 1.1

Each configuration includes its level's limits unchanged, so release 1.2 is
held to the same limits as release 1.1. The [frozen] table starts from the
routed layout of release 1.1 as make rebuilds it and keeps the ports, pin
shapes, pin order, outline, placement and clock tree. An ``except`` entry,
with its written reason, names only what the ECO must change: the spare
flops, which the clock tree check counts as added, and at the top each cell
of the replaced read data cones by name. Fill and decap cells are not
counted by the placement check. Equivalence compares the
final netlist with the resynthesised netlist of the patched RTL, and the RTL
checks and benches run on the patched copy. The top's configuration reads
the partition's new views and GDS.

Release 1.2 is one hand-off of both levels: revision 2 in ID means offset
binary codes at the DAC ports, and revision 1 two's complement. The top of
release 1.2 is built and signed off with the partition views and GDS of
release 1.2, which are kept apart from those of release 1.1
(``build/dac_channel/eco/views``). The views and GDS of both levels change
with their layouts, while the [frozen] table holds the ports, pins and pin
orders. The integration notes say which views change and which are
byte-equal to release 1.1.

Spare cells
-----------

Release 1.2 changes the base layers in any case, so the same ECO places
spare cells, with which a later change can be made in the metal layers
alone. They stand in clusters of 15 cells. Every spare cell is an LVT cell
of the kit (suffix ``_ASAP7_75t_L``), and the areas below come from the
cell sizes in the kit's LEF, all 0.27 um high.

.. list-table:: Cluster
   :header-rows: 1

   * - cell
     - count
     - width (um)
     - area (um2)
     - use
   * - INVx2
     - 2
     - 0.216
     - 0.12
     - polarity, and the inverted select of the multiplexer
   * - BUFx2
     - 2
     - 0.270
     - 0.15
     - drive of a longer wire
   * - NAND2x1
     - 2
     - 0.324
     - 0.17
     - gate on a status or control path
   * - NOR2x1
     - 2
     - 0.324
     - 0.17
     - gate on a status or control path
   * - AOI21x1
     - 1
     - 0.432
     - 0.12
     - two-level gate in one cell
   * - AOI22x1
     - 1
     - 0.540
     - 0.15
     - two-level gate in one cell
   * - OAI21x1
     - 1
     - 0.432
     - 0.12
     - two-level gate in one cell
   * - OAI22x1
     - 1
     - 0.540
     - 0.15
     - two-level gate in one cell
   * - AO22x1
     - 1
     - 0.486
     - 0.13
     - 2:1 multiplexer
   * - SDFHx1
     - 1
     - 1.350
     - 0.36
     - register bit
   * - TIELOx1
     - 1
     - 0.162
     - 0.04
     - ties every spare input low
   * - cluster
     - 15
     - 6.210
     - 1.68
     -

The kit has no MUX2 cell, so the AO22x1 serves as a 2:1 multiplexer, with
one of the two INVx2 driving the inverted select into one of its AND pairs.
The TIELOx1 ties every spare input low, the clock, scan enable and scan
input of the SDFHx1 included, so no spare cell switches and the spare flop
joins no clock tree and no scan chain. Outputs are left open.

The set covers one register bit with a load enable and, twice over, a gate
on a status or control path with a buffer to drive it. The kit's scan flop
has only a QN output, so the register bit takes both inverters: one turns
QN into the bit's value, which the AO22x1 feeds back while the enable is
low (D = en·d + ~en·q), and the other makes ~en. A reset value takes a
NAND2x1 or NOR2x1 on d. Using the flop means joining it to a clock leaf of
its domain, within the skew targets, and either stitching it into a chain
or leaving it out of scan. The AOI and OAI cells give a two-level condition
in one cell, where NAND2x1 and NOR2x1 would need two.

Clusters are placed by the floorplan's regions, where a later change is most
likely to touch the logic:

.. list-table::
   :header-rows: 1

   * - level
     - region
     - place
   * - top
     - ``regfile``
     - west strip, beside ``axi_regfile``
   * - top
     - ``input``
     - west strip, beside the shaper input registers of ``input_port``
   * - top
     - ``read``
     - read channel, on the read side of the corner-turn
   * - top
     - ``channel0`` to ``channel3``
     - read channel, at the west edge of each partition, beside its read
       registers
   * - partition
     - ``gearbox``
     - beside the gearbox buffers
   * - partition
     - ``scaler``
     - beside the scale, round and clip register
   * - partition
     - ``word``
     - beside the word register at the east edge

Spare cells are marked dont_touch, so that no repair step resizes, removes
or uses them. They are named ``spare_<region>_<cell>_<n>``, with the region
from the table, the cell's name in the kit without its suffix, and n
counting the cells of that kind in the cluster from 0
(``spare_regfile_NAND2x1_1``). The tie cell is ``spare_<region>_tie``, and
its net ``spare_<region>_tie_net`` is marked dont_touch as well.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - area (um2)
   * - partition, each copy
     - 3
     - 45
     - 5.03
   * - top
     - 7
     - 105
     - 11.74
   * - both levels, four partition copies and the top
     - 19
     - 285
     - 31.86

In the partition the spare cells take about 0.05% of the planned core of
9,390 um2 (Floorplan).

Engineering change 1.3
======================

Release 1.3 changes the top alone, in two ways that are seen at the AXI
ports: an access above the register map responds SLVERR, and the ID reads
revision 3 (Registers and Responses in the interface specification). The
base layers of release 1.2 are taken as taped out, so the change is made in
the metal layers alone, with the spare cells that release 1.2 placed (Spare
cells). The partition does not change, and the top reads its release 1.2
layout and views as they are.

Changes in the logic
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - where it is made
     - cones that change
   * - SLVERR on a read of 0x20 to 0xFF
     - ``axi_regfile``, a new register ``read_error`` loaded with the OR of
       address bits 7 to 5 at each read handshake
     - the new register, and ``axi_rresp`` bit 1, which release 1.2 ties
       low
   * - SLVERR on a write of 0x20 to 0xFF
     - ``axi_regfile``, a new register ``write_error``, loaded in the same
       way at each write handshake
     - the new register, and ``axi_bresp`` bit 1
   * - ID reads 0x4453_0003
     - ``axi_regfile``, the ID constant at the read multiplexer
     - bit 0 of the ``axi_rdata`` register

The two response registers have no reset, because the spare flop (SDFHx1)
has none. Each code reaches its port ANDed with its channel's valid
output, so it reads OKAY in every cycle in which valid is low, during and
after a reset included, and no output is unknown after reset. A code gated
by the pending-response flag alone would show X while a power-up reset holds
clk_cfg, because that flag clears only at a clock edge, and would keep a
stale SLVERR through a cfg reset. The valid outputs are gated by the reset
as it arrives, so the code is defined from the first instant of a reset.
Each register is a spare flop whose D is the load enable's multiplexer,
``D = en·d + ~en·q``, with ``en`` the handshake of its channel and ``d``
the OR of address bits 7 to 5. Read data, strobes and the register
contents do not change, and neither do the ready and valid outputs. In
releases 1.1 and 1.2 every address decode compares all six word address
bits, so an unmapped read returns 0 and an unmapped write changes nothing
there too; only the response code is new.

The new paths are ordinary single-cycle paths on clk_cfg (1,778 ps), and
each half has its own budget. Into a response register, from the address
and valid ports: 1,778 ps less 900 ps of input delay and 53 ps of setup
uncertainty leaves 825 ps for the port buffer, the decode, the multiplexer
and the flop's setup, less the difference between the register's clock
latency and that of ``cfg_clk`` at its port, against which the input delay
counts. Out of a response register to ``axi_rresp[1]`` or ``axi_bresp[1]``:
the same 825 ps, against the ``cfg_clk`` port as well, for the register's
clock latency beyond that of the port, its clock-to-output delay, the NOR2x1,
the port buffer and the wire. In run r25 the slow-corner setup slack was 422 ps into the read
response register and 538 ps into the write response register, and 517 ps
and 521 ps at ``axi_rresp[1]`` and ``axi_bresp[1]``, with the write register
in the ``regfile`` cluster 184 um from the gate that drives its port.
The paths need no exception, and the constraints do not change.

Spare cells used
----------------

The change takes 18 spare cells: two SDFHx1 for the response registers,
14 gates for their multiplexers, the address decode, the two gated codes and
the new ID bit, and two BUFx2 that drive the two nets of the change that run
between the ``regfile`` and the ``input`` clusters (184 um each). Each cluster holds one SDFHx1, so one register at least
stands in a second cluster. The ``regfile`` cluster lies at the centre of
the register file's cells, about 200 um east of the AXI ports on the west
edge, because the register file's outputs run east to the partitions. The
``input`` cluster lies on the west strip beside the shaper input registers
and about 15 um from the AXI ports. The map puts the read response register
and most of its logic there, next to the ports that it reads and drives, and
the write response register with its decode and the new ID bit, beside the
read data register, in the ``regfile`` cluster. ``eco/spare_map.txt`` gives
each cell's cluster and the mean distance to what it connects to, the total
length of the change's wires and what remains in each cluster.

The ``regfile`` cluster alone did not suffice: it has one SDFHx1, one AOI22x1
and two NOR2x1, where the change needs two registers and five NOR2x1. Reaching
the ``input`` cluster put two nets of 184 um each between the clusters, 368 um
of the change's 961 um of wire, and each got a spare BUFx2. The paths that
cross carry 422 ps or more of setup slack at the slow corner (run r25), so
the reach cost wire and two buffers but no timing that matters.

What remains would carry one more change of this size at the top (two
registers and 16 gates), but not on the west strip: ``regfile`` and ``input``
have no SDFHx1, INVx2 or NOR2x1 left, and the five spare flops left at the top
stand in the ``read`` cluster and the four ``channel`` clusters, 200 to 270 um
east of the AXI ports. That reach is affordable on clk_cfg paths like these,
but not on a path of the shaper inputs at 1,125 MHz. Each partition copy
keeps all 45 of its spare cells, three flops among them.

Sources and build
-----------------

``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` hold the sources of the
newest release, 2.0, which the layout flow builds under ``build/``. The
sources of the 1.x line are made by reverse patches in ``eco/``:
``release_1.3.patch`` turns 2.0 into 1.3, ``release_1.2.patch`` turns 1.3
into 1.2, and ``release_1.1.patch`` turns 1.2 into 1.1. Make copies the
sources to ``build/release/1.3``, ``1.2`` and ``1.1``, applies the patches
in turn and regenerates each copy's test cases from its own model. The 1.x
line is built under ``build/v1`` with the flow settings it was built with
(``RELEASE_LINE=1``), one make target a release:

.. list-table::
   :header-rows: 1

   * - release
     - sources
     - built by
     - result
   * - 1.1
     - ``build/release/1.1``
     - the layout flow, both levels
     - routed databases equal to run r17's (final DEF SHA-256 and route
       report, ``eco/release_1.1.txt``)
   * - 1.2
     - ``build/release/1.2``
     - the functional ECO on release 1.1 (Engineering change 1.2)
     - routed databases equal to run r22's (``eco/release_1.2.txt``)
   * - 1.3
     - ``build/release/1.3``
     - the metal-only ECO on the top of release 1.2
     - the top's routed database in ``build/v1/dac_serializer/metal``,
       equal to run r25's (run r31)
   * - 2.0
     - ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``
     - the layout flow, both levels, with the settings of release 2.0
     - routed databases in ``build/dac_channel`` and ``build/dac_serializer``

The reverse patches hold only ``rtl/``, ``tb/`` and ``model/``; the test
cases of each copy are written by its model.

Metal-only procedure
--------------------

The ECO is a chain of make stages from the top's routed database of release
1.2 to a routed database, GDS, extracted parasitics and views in
``build/v1/dac_serializer/metal``:

#. Make rebuilds release 1.2 as above. Its final DEF must have the SHA-256
   of run r22's, kept in ``eco/release_1.2.txt``.
#. The RTL of release 1.3 is synthesised with the top's script and inputs,
   the release 1.2 partition views included.
#. The synthesised netlist of release 1.3 is compared with the routed
   netlist of release 1.2 on 32,768 random values of registers, macros,
   input ports and ties, with ``scan_en`` held low. Registers that the
   routed netlist lacks, and endpoints and output ports whose values
   differ, are the changed cones; they must be exactly those of
   ``eco/expected.txt``. A read handshake of address 0 comes up about once
   in a thousand patterns, which 4,096 patterns can miss. Each changed
   endpoint is first tried as a function of at most four nets of the layout
   near its old cone, which keeps what the layout already computes; read
   data bit 0 then needs two gates. Other cones are taken from the new
   netlist down to nets that a gate of the routed layout already gives, in
   either polarity.
#. The cones' gates are mapped again by synthesis onto the spare cell
   kinds alone (every other cell of the library barred), and each new
   register becomes a spare SDFHx1. A script gives every mapped cell to a
   free spare cell of its kind, nearest first to what it connects to, then
   moves or swaps cells while that shortens the wires of the change, with the
   nets in the cones of the layout's own registers weighted ten times, since
   those paths were closed with the old logic. An inverter may take a NAND2x1
   or NOR2x1 with both inputs joined where that is nearer. A net of the change
   that spans more than 100 um gets a spare BUFx2 beside its driver. The
   script writes the result to ``eco/spare_map.txt``, which is committed:
   each line names the spare cell, its cluster, the kind it takes, the net of
   each pin and its mean distance to what it connects to, and the file ends
   with what remains in each cluster. The stage fails if the file in the
   repository differs from what the script derives, so the committed map is
   the one that is built.
#. The stage connects the named spares: their inputs leave the cluster's
   tie net for the mapped nets, their outputs get nets of their own, and the
   changed endpoints (the read data register's D pin, the port buffers of
   ``axi_rresp[1]`` and ``axi_bresp[1]``, which release 1.2 drives from a
   tie cell) move to the new nets. No cell is added, removed, moved or
   resized, and the stage fails if one has. A gate of release 1.2 whose
   output no longer reaches a load stays in place with its output open.
   Spare cells and their tie nets are dont_touch, so that no repair uses
   them; the stage lifts the mark for each edit and sets it again.
#. A spare flop's clock pin is joined to the clk_cfg leaf net whose driver
   is nearest to it, among the leaves that clock the register file. The
   leaf's other sinks keep their places and the extra pin adds a few
   femtofarads, so the clock checks and sign-off's clock and slack checks
   judge the result. Its scan enable and scan input stay on the tie net, so
   it is a non-scan register (Scan of release 1.3).
#. The nets whose pins changed lose their wires and are routed again by
   incremental global routing and detailed routing, on the wires and vias
   alone, with the flow's layer range (M2 to M7 for signals) and its
   global-route adjustments, which keep the reserved third of M7 free.
   Where a new path misses setup or hold, spare buffers and inverters,
   rerouting on another layer and a different spare cluster are the only
   means.
#. The stage writes the final DEF, netlist, reports, GDS, parasitics and the
   top's views.

The figures of each step are in the stage's reports: ``patch.txt`` (changed
endpoints and their sources), ``spare_map.txt`` (the assignment, and what
remains of each cluster) and ``metal_changes.txt`` (every pin that changed
its net), ``metal_start.report.txt`` and ``metal.report.txt`` (timing,
cells and utilization before and after).

Scan of release 1.3
-------------------

The two response registers are left out of scan. Stitching them into a
chain in metal would lengthen one of the top's eight chains and change the
scan order that the test patterns follow, for two bits beside the 4,480
scan flops at the top. In shift mode their clock runs from ``scan_clk``
like every clk_cfg register, so they load unknown values, and the patterns
must treat them as unknown sources and mask ``axi_rresp[1]`` and
``axi_bresp[1]``. The stuck-at faults of the 18 spare cells (the two
registers, the decode, the multiplexers, the gated codes, the buffers and the
new ID gates) are observed by no scan flop, since their loads are the two
registers and the ports, and the read data register's D pin, which
capture sees through the new NAND2x1 alone. The release 1.2 patterns no
longer fit: read data bit 0 captures 1 where release 1.2 captured 0 after a
read handshake of address 0, so the patterns are made again on the release
1.3 netlist (integration notes).

Sign-off of release 1.3
-----------------------

The top's configuration of release 1.3 is ``signoff/dac_serializer_metal.toml``
(``dac_serializer-metal``), with the top's limits unchanged. Its
[frozen] table starts from the routed top of release 1.2 and keeps the
ports, pin shapes, pin order, outline, placement, base layers (every cell,
fill included, in its place) and the clock tree. The only ``except`` entry
names the spare flops, which join the clk_cfg tree as new sinks. Equivalence
compares the final netlist with the resynthesised netlist of release 1.3,
and the RTL checks and benches run on the copy of release 1.3's sources. The
partition is signed off by its release 1.2 configuration (``dac_channel-eco``) on the
unchanged layout.
