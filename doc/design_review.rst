===============
Design review
===============

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Each row below is a fault shown by a failing
case, and the specification carries the fix. Cases C1 to C3 come from a
second review of the plan. The last column names the test or run that covers
the fix. The testbench runs named there (all ten top runs and the four
partition runs) pass in Verilator and in the simulator. The layout findings
R3 and R9 to R12 were run in the whole sign-off runs r04 (partition) and r05
(top), the sign-off checks of r06 and the project's own checks of r06; R3
still fails there and stands in the pending list.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Latency was counted for row 0 alone. Group 0 of rows 4 to 7 travels
       in word 1, which reached the pins at edges 83 to 86 and broke the
       84-cycle bound in two of the four word phases.
     - serious
     - The write register is removed, rotation and overlap-add share one
       stage and the gearbox writes its buffer straight from the scaler.
       Word 1 is on the pins at 80 to 83. The bound is checked on every
       sample of the first entry in the worst phase.
     - top bench ``workload`` run, ``latency_cycles`` over all four start
       phases, 83 against 84 (goal ``bench_latency_cycles``), passes
   * - R2
     - Scale and offsets switched at the top at a block boundary, but a new
       offset reached the delay line with row 61 of the previous block, so
       its last 32 samples differed from the model.
     - serious
     - The partition takes the settings with ``row_first`` and carries them
       with row 0.
     - top bench ``settings`` run, every block bit-exact with one setting,
       passes
   * - R3
     - With every tree at its insertion limit, the read register and channel
       input register were 245 ps apart and the staging and word registers
       119 ps apart, over the 100 ps skew limit, with a hold fix on 992 bits.
     - serious
     - The insertion delays are upper limits. Every tree lands near 320 to
       330 ps, and clk_dac is never later than the staging register.
     - own clock skew and insertion delay checks, r06: crossing pairs within
       50.6 ps and the word register 11 ps ahead of staging, but clk_tx
       across the levels 165.6 ps at SS and the top flops at 394 ps, both
       listed as misses
   * - R4
     - Partition counters released by ``tx_rst`` started D cycles after the
       top counter, so every clk_dac rose at top phase 2.
     - minor
     - Each partition loads (4-D) mod 4 = 2 while ``word_sync`` is high,
       with D = 2.
     - top bench ``dividers`` run, after power-up and after resync writes
       in every phase, passes
   * - R5
     - A tx reset stopped clk_cfg and clk_dac. A cfg reset during it could
       not clear the AXI ready flops, so the bridge completed a handshake
       with a slave in reset and hung. The word register was never reset,
       and the DAC took a stale word at the first forwarded edge.
     - serious
     - Each reset alone keeps every clock running, and clocks stop only
       under both. AXI ready and valid are gated by the synchronized cfg
       reset. The forwarded clock starts after the word register holds an
       idle word.
     - top bench ``reset_tx``, ``reset_cfg`` and ``reset_both`` runs (each
       alone in mid-traffic with an AXI write open, both together, an access
       in the first cycle after each, first word at the DAC after a hold),
       pass
   * - R6
     - An early ``in_start`` with the write set chosen per block overwrote the
       set still being read, for 24 cycles of reads and writes on the same
       single-port banks.
     - serious
     - The set toggles only on a block's 64th entry. An early start restarts
       the same set at address 0 and sets EARLY_START. Entries past the 64th
       are dropped and flagged.
     - top bench ``framing`` run (early, late and missing starts), and the
       corner-turn assertions ``no_read_during_write`` and
       ``open_block_not_read`` in the RTL, checked in every run, pass
   * - R7
     - A 4-bit offset field at a depth of 8 let software select tap 12 of an
       8-sample history, unknown in the RTL and another sample in the
       netlist.
     - serious
     - Offsets run from 0 to ``DELAY_DEPTH``-1, set in one package for both
       levels. The register file clamps and reads back the clamped value,
       and the partition saturates.
     - top bench ``settings`` run with values above the range on full and
       partial writes, read-back and output checked, passes
   * - R8
     - After scan shift the divider counters kept scanned values, and two
       word clocks ran 1.78 ns apart until a reset.
     - minor
     - Both resets are required after shift, as at power-up.
     - top bench ``dividers`` run, scan shift followed by both resets and
       functional mode, passes
   * - R9
     - The partition outline came from the synthesized area before the scan
       swap and the tree. 4,760 um2 in 7,589 um2 is 62.7%, over the 56%
       utilization.
     - serious
     - The outline is sized from the synthesized area plus the scan swap
       plus 10% for tree and repair, and 56% holds on the final placed
       partition.
     - CI floorplan check and own partition area check, 55.5% on the routed
       partition (r04, r06)
   * - R10
     - Solid M7 reservation bands over the partitions kept via stacks off
       them, so each M6 strap was fed from one end over 70 um, about 4.1%
       drop on VDD against the top's 2.5%.
     - serious
     - The reserved third is spread over the whole width as narrow bands
       between via columns.
     - static IR of the top in sign-off, CI floorplan check of the M7
       blockage share (33.8%); 2.29% on the top in r06 against 2.5%, with
       the partitions' own 0.41% (r04)
   * - R11
     - The SRAM clock advance of 60 ps shrinks to about 30 ps at FF, so a
       write register beside the SRAMs met the 50 ps hold by 1 ps before OCV
       and missed it after.
     - minor
     - No write register. The write data gets its hold from the wire, and
       the addresses and controls get budgeted delay cells.
     - hold at FF in the top's sign-off timing, r05: worst SRAM pin hold
       +9.8 ps at FF
   * - R12
     - The 60/40 split of the top-to-partition path counted from the early
       partition pin clock, leaving about 273 ps for a 420 um route that
       needs about 386 ps.
     - minor
     - The read registers stand beside the partition they feed, and the
       split counts from the partition's mean clock arrival.
     - own flat timing check at SS with the partitions' netlists and
       parasitics, r06: register to register paths across the levels
       +57.9 ps, port paths listed as a miss
   * - C1
     - Idle words inserted after the skew delay lines let a gap split a block
       differently on each sub-lane. With offset 5 on sub-lane 1, five
       samples stayed behind until the next block.
     - serious
     - The offset is applied at word formation, from the history of the
       previous undelayed word, and changes only at a block's first word.
     - top bench ``gaps`` run, which replays the gaps test case (a gap after
       blocks with offset 5 on sub-lane 1) exactly, passes
   * - C2
     - The asynchronous assertion of a reset reached synchronous-reset flops
       and the dividers without synchronization, so they could see it at
       different edges. Through the register file's gated ready and valid
       outputs, the assertion of ``cfg_rst_n`` also reached the setting,
       STATUS, response and read data registers and the resync request, so
       a write at the edge after it could apply in part.
     - serious
     - One ordinary flop follows each reset synchronizer, and every
       synchronous reset uses it. The AXI outputs are gated by both the
       synchronizer and that flop, and the synchronizer output drives those
       gates alone: every register takes registered state only. The path
       from ``cfg_rst_n`` to the gated outputs gets one clk_cfg cycle, timed
       through the clear arcs.
     - top bench ``reset_tx``, ``reset_cfg`` and ``reset_both`` runs, which
       pass; the own four-state reset check (reset X); the own reset-path
       check on the final netlist (run r37), which finds 120 register inputs
       reached on release 2.1's RTL and none on release 2.2's; the sign-off
       crossing check and the sign-off timing of both modes with the clear
       arcs searched (run r37)
   * - C3
     - A resync corrected a partition's divider, but its words stayed one
       word behind the other channels.
     - serious
     - A partition whose counter is changed by the load flushes its gearbox
       and sends idle words until the next block.
     - partition bench ``flush`` run, with ``word_sync`` in each wrong phase
       while blocks are in flight, passes

Clock budget review
===================

The clk_tx budget of the specification (Clock tree) was reviewed a second
time from the requirements and the budget alone, before the trees were
rebuilt to it. The review did not accept the budget as written: its sums are
right, but the closing figures keep 5 ps against the insertion and skew
limits and lose them once the 5% derates are counted. Each finding is below
with the response and the run that measured it. Figures are at the slow
corner unless named, from the project's own clock checks on the routed
layouts of the release run r15, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - finding
     - severity
     - response
     - measured
   * - B1
     - The forwarded word clock has no row, so the phase of ``dac<n>_data``
       against ``dac<n>_clk`` at the DAC is not shown to meet the retimer's
       0.25 ns hold.
     - serious
     - The word register launches one core cycle after the forwarded edge,
       and the DAC samples three cycles later (interface specification, DAC words); the
       constraints time it so, and the testbench asserts the word timing.
     - DAC timing view at SS and FF: hold margin 656.9 ps at SS and 660.5 ps at FF
       (worst channel), against the 250 ps hold, setup
       margin 923.7 and 975.3 ps, against the 1.6 ns setup
   * - B2
     - The 5% derates are not counted. Derated, the spread across the
       levels is about 126 ps and the top's last register 362 ps.
     - serious
     - Agreed. The checks judge derated late arrivals for insertion and
       the mid of early and late for skew. The trees were rebuilt three
       times (runs r07 to r09) and once more for r10.
     - top insertion 341.1 ps against 350, a pass, with one delay cell at
       the core tree's root (372.3 ps in r12); spread across the levels
       177.0 ps at SS and 131.2 ps at FF against 100, a miss listed as open
   * - B3
     - Landing the staging registers after the word register moves the
       hold fix upstream, to the paths from the skew delay lines into the
       staging registers.
     - serious
     - Agreed in part. The staging registers wait for the word register
       and take hold cells on few of their data inputs. The word register's
       inputs take 322, added by the flow's repair, which times both
       corners in one session; whether sign-off, one corner at a time,
       needs them was not examined.
     - partition hold cells by endpoint: 322 on the word register's data
       inputs (of 992), 51 on 49 of the staging registers' 992 data inputs
   * - B4
     - The divider flops are clk_tx flops 175 to 230 ps from the staging
       registers, and the resync pairs are not in the crossing list.
     - moderate
     - The dividers are clock generation, not sinks of the tree; the skew
       checks leave them out and say so, as does the sign-off's own mean
       arrival. The resync request crosses on clk_cfg to clk_tx pairs,
       which the crossing check covers.
     - clock skew check: nine dividers left out; clk_cfg to clk_tx pairs
       up to 79.3 ps at SS (pass)
   * - B5
     - The clk_cfg crossing figure is a difference of means; the worst pair
       may reach 75 to 100 ps.
     - moderate
     - ``config_shadow`` is in the top. The check measures every crossing
       flop pair.
     - largest capture minus launch 79.3 ps (clk_cfg to clk_tx) and
       -78.7 ps (clk_tx to clk_cfg) at SS, against 100: a pass, since the
       top's core tree now lands about 30 ps earlier than in r12 (113.8 and
       -113.6 ps in r12)
   * - B6
     - The ``row_data`` hold figure is a mean; the worst pair needs about
       70 ps at FF on 2,048 bits.
     - moderate
     - The partition view carries the hold that its own tree needs at each
       pin, and the top repairs it on the read side.
     - sign-off hold at FF, functional mode: worst ``row_data`` pin
       +10.7 ps (+7.6 ps in r12)
   * - B7
     - The minimum input delay of 0 ps from the top's mean arrival is the
       design's choice; integration must launch the shaper bus accordingly.
     - moderate
     - Stated for integration (Integration notes, Clocks at the boundary).
       The input registers land ahead of the mean on a tree of their own and
       take at most one hold cell an input.
     - 2,046 of the 2,048 ``in_data`` inputs have one hold cell, and
       ``in_data[550]`` and ``in_data[1782]`` have none (110 had two in r12)
   * - B8
     - There is no table at the fast corner, and wires do not scale like
       cells.
     - moderate
     - Every check runs at both corners.
     - spread across the levels 131.2 ps at FF (open)
   * - B9
     - The ``cfg_clk`` output and the reference of the AXI budgets are not
       given.
     - moderate
     - ``cfg_clk`` leaves from a leaf of the clk_cfg tree at the register
       file's insertion, and the AXI budgets count from that pin.
     - clk_cfg registers within 4.0 ps of each other; AXI port
       slack in the sign-off timing
   * - B10
     - Shift mode has no figures.
     - moderate
     - Shift mode gets its own round of hold repair in the layout flow, and
       is timed at both corners by sign-off and by the flat timing check.
     - sign-off hold in shift mode +31.4 ps at SS and +4.5 ps at FF, the
       latter at an SRAM input and so an estimate; flat timing holds +8.7 ps
       at FF, a pass (-5.2 ps on the ``dac<n>_clk`` outputs in r12)
   * - B11
     - The word clock spread ignores each partition's own divider, mux and
       route.
     - minor
     - The four partitions are one layout, fed by matched halves of the
       branch; the check measures the spread at the pins.
     - spread of the late arrivals at the pins 3.2 ps
       at SS and 2.8 ps at FF
   * - B12
     - Clock uncertainty is carried into no row, and the integration
       assumptions are not listed.
     - minor
     - The uncertainty is in the constraints and in every timing check.
       The integration assumptions are in the integration notes.
     - sign-off timing of both modes

Revised clock budget review
===========================

The revised clk_tx budget (Clock tree, Revised budget) was reviewed from the
requirements and the budget alone before the trees were rebuilt to it. The
review confirmed the hold exception and the setup of the staging path, and
found the faults below. Figures are from the project's own clock checks and
flat timing on the layouts of run r17 unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - finding
     - severity
     - response
     - measured
   * - V1
     - The budget does not say which arrivals the skew figures take. With
       the 5% derates set against each other, 382 ps late against 293 ps
       early reads about 119 ps.
     - serious
     - The budget now states it: skew is held on mid arrivals, the arrival
       that the tree delivers, and every timing check counts the derates on
       its own paths. The partition tree was made shallower as well, which
       leaves 24 ps at SS on the mid arrivals. On late against early
       arrivals the target is not met, and that reading is listed as a
       weakness.
     - 76.2 ps at SS and 69.3 ps at FF on mid arrivals; 124.6 and 101.2 ps
       late against early, without credit for the shared path
   * - V2
     - The read registers now lead the channel input registers by about
       60 ps, not the 30 ps the plan gives, and the ``row_data`` hold delay
       is not recomputed.
     - moderate
     - Hold repair at the top pads ``row_data`` where the wire does not
       cover the lead; the earlier partition tree shortens the lead again.
     - flat timing, worst ``row_data`` hold at FF +29.0 ps; the top's
       sign-off hold at FF +2.9 ps, at a clk_cfg crossing
   * - V3
     - The pad is sized for a register at the mean, but the group spreads
       13 ps at SS and 9.5 ps at FF around it.
     - moderate
     - Each pad is sized against its own input's slack at both corners,
       from HB1xp67 up, and the port buffer became HB3xp67 when 202 inputs
       stayed short at HB4xp67 with HB2xp67 (r16).
     - no input under the routed pad aim of 13 ps (r16, build 7); the
       top's sign-off hold at FF +2.9 ps, not on an ``in_data`` path
   * - V4
     - The staging to word register pairs are 23 to 45 ps at SS, not 25 to
       45, and the fast corner is not given.
     - minor
     - Both corners are given from the measurement.
     - 59.6 ps at SS and 34.4 ps at FF, capture last
   * - V5
     - The 348 ps aim is said to leave 10 ps below 350, which has the sign
       of the correction wrong.
     - minor
     - The aim is now 344 ps on the clock step's estimate, and the text
       gives the measured difference (the own checks read 3 ps later than
       the step in r13 and 0.7 ps later in r16).
     - latest top register 339.1 ps against 350
   * - V6
     - The carried-over crossing pair, word clock and insertion figures have
       no fast-corner value.
     - minor
     - Both corners are given where the check measures both; insertion is
       judged at SS, where the tree's landing is planned.
     - clk_cfg crossing pairs 67.1 and 52.4 ps, word clocks 2.7 and 2.3
       ps
   * - V7
     - The HB3xp67 port buffer is a hold cell by type, so "at most one hold
       cell an input" depends on how cells are counted.
     - minor
     - The count is by origin, as in Sizes: the port's cell is a port
       buffer and the pad the input's one hold cell. By type, each input
       passes two or three cells of the kit's hold family.
     - at most one pad or repair hold cell on each ``in_data`` input

The review also asked three questions that the two documents could not
answer. Skew at the ports is judged per level, from each level's own mean.
The word clock generator has no reset, and only ``word_sync`` sets its
phase, so the proof's free start state covers every reset. In shift mode,
``scan_en`` is held at 1, but the kit's scan flop times its D input in
either state, so the staging path is timed there too.

Engineering change 1.2 review
=============================

The change of release 1.2 (Engineering change 1.2 in the specification, and
Sample formats and Registers in the interface specification) was reviewed
from the requirements, the changed sections and the ECO plan alone, before
the ECO stages were run. Each row is a case that broke the text or the plan
as it then stood. Runs r19 (the stages' trial builds) and r20 (``make
signoff`` of release 1.2 from a clean checkout) cover the responses.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - response
     - covered by
   * - E1
     - The plan added the spare cells and removed gates without loads in
       the same step, so the sweep would have taken 14 of every 15 spares,
       whose outputs are open.
     - serious
     - The sweep starts only from the released input nets of the changed
       pins and runs before the spares are added. The spare count is held
       against ``eco/expected.txt`` by name.
     - stage check, 45 and 105 spare cells (r19, r20)
   * - E2
     - The old cone was named from the synthesised netlist, but the routed
       layout holds repair and hold cells that neither netlist has, so
       buffers of the old cone could stay or drive the new net twice.
     - serious
     - The sweep follows the layout's own cells back from each released
       net and removes every cell left without loads. At the top it took
       seven gates and five repair inverters. Timing is repaired where it
       misses (E3).
     - ``eco_changes.txt``, frozen placement check with the removed cells
       named (r20)
   * - E3
     - Resized or moved start cells would fail the placement check, and a
       broad ``except`` would hide an unintended move.
     - medium
     - No start cell is resized, and the stage fails if one moves. The
       ``except`` entry names each removed cell and the spare flops.
     - frozen figures cells_resized 0, cells_moved 0 (r20)
   * - E4
     - The release 1.2 configurations carried no target of their own, so a
       stage that replaced hundreds of cones or lost the spares would pass.
     - medium
     - ``eco/expected.txt`` lists the changed cones (124 word register sign
       bits, read data bits 0 and 1) and the spare counts, and the stage
       fails on any other set. A copy one cone and one spare short fails.
     - ``make eco-expected-selftest`` (r19), stage checks (r20)
   * - E5
     - With fill in every free site and the start cells locked, new cells
       had no legal site, and the sites of removed cells stayed empty.
     - medium
     - Fill and decap cells are removed at the start and placed again over
       the whole core at the end.
     - ``check_placement`` in the stage, sign-off placement (r20)
   * - E6
     - A new cell on a former fill site can sit under wires of unchanged
       nets.
     - medium
     - The detailed router may move other nets' wires to reach the new
       pins; nets_rerouted counts them.
     - router violations 0, nets_rerouted (r20)
   * - E7
     - Routed databases are not committed, so a check that the start
       equals run r17 had nothing to compare with.
     - medium
     - ``eco/release_1.1.txt`` keeps the SHA-256 of r17's final DEF and its
       route report for each level, written from r17's build.
     - ``make eco-start``, equal at both levels (r19, r20)
   * - E8
     - Equivalence with the resynthesised netlist does not prove the RTL,
       and the spare flops were not addressed.
     - medium
     - The sign-off's RTL check compares the final netlist with the patched
       RTL as well. The spare flops load nothing and pass both checks.
     - sign-off equiv and rtl (r20)
   * - E9
     - Model and RTL patches that both inverted bit 0 instead of bit 7
       would pass every bench.
     - medium
     - The model's tests type in the interface specification's seven
       examples and the idle code, and the benches check idle words
       against 0x80 codes and ID against 0x4453_0002, typed in.
     - model tests; benches fail on the release 1.1 RTL (r19)
   * - E10
     - The skew delay text said samples at the end of the previous word are
       dropped or repeated. With o_old 3 and o_new 1, samples 28 and 29 are
       dropped and 30 is sent.
     - medium
     - The text names the samples (Skew delay at word formation). The
       model and both benches already behaved so.
     - top bench ``settings`` run against the model
   * - E11
     - The spare register bit assumed a flop with a Q output. The kit's
       scan flop has only QN.
     - minor
     - The recipe uses both inverters: QN to q for the feedback and the
       output, and ~en for the multiplexer. Clocking the spare flop means
       joining a clock leaf.
     - specification (Spare cells)
   * - E12
     - Nothing tied the two changes together, so a 1.1 top with 1.2
       partitions would report revision 1 with offset binary codes.
     - medium
     - Release 1.2 is one hand-off of both levels. The top of release 1.2
       is built and signed off with the partition's 1.2 views, kept apart
       from the release 1.1 views.
     - ``[[macro]]`` of ``dac_serializer_eco.toml``, integration notes
   * - E13
     - ID was one 32-bit field, so software comparing the word would reject
       release 1.2.
     - minor
     - ID splits into identifier (31:16, 0x4453) and revision (15:0, 2),
       and software identifies the block by bits 31:16.
     - top bench ``axi`` run reads 0x4453_0002
   * - E14
     - Cone leaves named no macro outputs, and it was not said which
       register pins are endpoints.
     - minor
     - Macro outputs are leaves, and every input pin of a register or macro
       is an endpoint.
     - ``patch.txt``: 14,619 and 19,478 endpoints compared
   * - E15
     - A reset could change the staging register at any edge, which the
       hold exception does not cover.
     - none
     - The staging register has no reset and loads only with
       ``word_stage``, so it changes at no other edge. The text now says
       so.
     - ``make proofs`` (staging hold, any start state)
   * - E16
     - The integration notes' list for release 1.2 lacked the code format,
       the ID, the spare cells and what stays byte-equal.
     - minor
     - The integration notes give them, with the idle and hold behaviour
       at the DAC ports.
     - integration notes (Release 1.2)
   * - E17
     - CI did not run the checks of the release 1.2 configurations.
     - minor
     - CI builds the patched copy and runs lock, design, bench, coverage
       and mutants of both ECO configurations.
     - ``bash .ci/run``
   * - E18
     - ``DELAY_DEPTH`` 6 was said to be nearest 25,000 cells, where 4 or 5
       should give fewer.
     - none
     - Run r01 measured every depth: 6 gave the fewest cells (29,979;
       depth 4 gave 30,247 and depth 5 gave 30,549).
     - r01
   * - E19
     - The top's start needs the release 1.1 partition views and its ECO
       the new ones, and no separate places were named.
     - minor
     - The ECO's views live in ``build/dac_channel/eco/views``; the
       partition's LEF of release 1.2 is byte-equal to release 1.1's.
     - ``cmp`` of the LEFs (r20)

Engineering change 1.3 review
=============================

The change of release 1.3 (Engineering change 1.3 in the specification, and
Registers and Responses in the interface specification) was reviewed from
the requirements, the changed sections and the plan alone, before the metal
stage was run. Each row is a case that broke the text or the plan as it then
stood, or a point that it left open. Run r24 (the stage's trial build with
the sign-off's checks) and run r25 (``make signoff`` of release 1.3 from a
clean checkout) cover the responses.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - response
     - covered by
   * - M1
     - The change needs two response registers, but each cluster holds one
       SDFHx1, and the ``regfile`` cluster also has one AO22x1 and two
       INVx2. The plan named neither the second cluster nor its distances.
     - serious
     - The map takes the read response register and most of its logic from
       the ``input`` cluster beside the AXI ports, and the write response
       register with the new ID bit from the ``regfile`` cluster. The
       specification (Spare cells used) and ``eco/spare_map.txt`` give the
       clusters, each cell's mean distance to its connections and the total
       wire length.
     - ``eco/spare_map.txt``; new path slack in r24 and r25
   * - M2
     - The timing text gave the new paths 1,778 ps for two halves that
       each have 825 ps once 900 ps of port delay and 53 ps of uncertainty
       are taken off.
     - minor
     - The specification budgets the input and output halves apart, both
       against the ``cfg_clk`` port, and gives the trial build's slack.
     - metal stage reports (r25): 422 and 538 ps into the registers, 517
       and 521 ps at the ports
   * - M3
     - In the final netlist the two registers are spare flops with spare
       names, so a match by name with the resynthesised netlist would fail.
     - none
     - The sign-off's equivalence and RTL checks pair renamed registers by
       their function, and the spare flops keep the register's polarity (D
       is the next state). Both checks pass with the unused spares present.
     - sign-off ``equiv`` and ``rtl`` (r24, r25)
   * - M4
     - Test patterns of release 1.2 fail good parts of release 1.3: read data
       bit 0 captures 1 after a read handshake of address 0, and the two
       response bits come from registers outside scan.
     - serious
     - The patterns are made again on the release 1.3 netlist, with the two
       registers as unknown sources and ``axi_rresp[1]`` and
       ``axi_bresp[1]`` masked. The specification (Scan of release 1.3)
       lists the 18 spare cells whose faults scan does not observe.
     - integration notes (Release 1.3, Scan); not testable in the project,
       which has no pattern generator
   * - M5
     - The "port buffers" of the response bits might not exist, since a
       port driven by a constant gets no buffer.
     - none
     - Release 1.2 drives all four response bits through BUFx2 port
       buffers from one TIELOx1. The change moves the input of the bit 1
       buffers.
     - ``metal_changes.txt`` (r24, r25)
   * - M6
     - With registers without reset, both response bits are unknown from
       power-up until the first transfer, against the four-state check that
       no control output is unknown after reset, and the text contradicted
       itself on the code while valid is low.
     - serious
     - Each code reaches its port ANDed with its channel's pending flag, so
       it is OKAY whenever no response is pending, after reset included. The
       AND takes the NOR2x1 that an inverter would otherwise take. The text
       now says so once.
     - own check ``check-reset-x`` on ``rtl/`` (r25); top bench
       ``responses`` run
   * - M7
     - Keeping release 1.3 in ``rtl/`` seemed to break the rule that the
       frozen design's sources stay as they are, so that make rebuilds its
       database.
     - minor
     - ``rtl/`` holds what ships, and each earlier release's sources are
       made by a committed reverse patch in ``build/release``. Make builds
       release 1.1 from its copy, and the start checks hold the rebuilt
       layouts to r17 and r22 byte for byte. CI runs the flow of release 1.1
       from its copy, and the benches of all three releases.
     - start checks of ``make signoff`` (r25); ``bash .ci/run``
   * - M8
     - The behaviour of releases 1.1 and 1.2 above 0x1F was not stated; had
       they aliased onto the map, the change would reach every write enable.
     - minor
     - Both decode all six word address bits: an unmapped read returns 0,
       an unmapped write changes nothing and the response is OKAY. The
       revision table now says so.
     - changed cones (five endpoints, ``eco/expected.txt``, r24, r25)
   * - M9
     - "The nearest clock leaf" does not bound the spare flop's clock delay,
       and the extra pin loads the leaf's other sinks.
     - minor
     - The spare flop joins a leaf that already clocks register file flops.
       The sign-off's clock and slack checks and the own clock checks judge
       the result, and the [frozen] table names the two flops.
     - sign-off ``clocks``, ``slack``, ``frozen``; own clock checks (r25)
   * - M10
     - "Rerouting on a higher layer" had no bound, and the reserved third of
       M7 is a setting of global routing that the DEF does not hold.
     - minor
     - The metal stage sets the flow's layer range and its global-route
       adjustments before the incremental route.
     - ``flow/metal.tcl``; sign-off ``routing`` (r25)
   * - M11
     - The spares and their tie nets are dont_touch, and the plan did not
       say how the edit treats the marks.
     - minor
     - The stage lifts a mark for each edit and sets it again, so the used
       spares stay dont_touch.
     - ``flow/metal.tcl`` (r24)
   * - M12
     - No test was named for the new behaviour, so a load enable stuck at 1
       would survive.
     - minor
     - The top bench's ``responses`` run sweeps unmapped addresses with
       every strobe and reads every register back, alternates the codes on
       each channel and on both, puts unmapped and mapped accesses on one
       edge, holds responses while the address moves and while the other
       channel transfers, and accesses at a cfg reset's release and with
       responses pending at a reset. Every run checks OKAY in each cycle
       with valid low. The bench fails on the release 1.2 RTL.
     - top bench ``responses``, ``axi`` and ``reset_cfg`` runs; sign-off
       ``mutants`` (r25)
   * - M13
     - "Every output is driven from a flop" was false for bit 0 of the
       responses, and random values of ``scan_en`` in the comparison could
       show scan paths as changes.
     - minor
     - The handshake text names the tied bit and the gated code. The
       comparison holds ``scan_en`` at 0, and the sign-off's equivalence
       check proves the final netlist.
     - ``patch.txt`` (r24, r25)

Release 2.0 clock gating review
===============================

The clock gating of release 2.0 (Power, Clock gates and Scan in the
specification) was reviewed from the requirements and the revised
specification alone, by a reader who had seen neither the RTL nor the runs.
Each row is a case that broke the text as it then stood, or a point that it
left open. Run r27 (trial builds), run r28 (the first whole sign-off, of
commit 99a73b2) and run r30 (the sign-off of release 2.0) cover the
responses.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - response
     - covered by
   * - G1
     - The text said that the gated staging registers "still load only where
       the word phase becomes 3", without saying that ``word_stage`` is a
       register set one edge ahead, so a reader could not tell whether the
       gate passes extra pulses at a resync or a hold.
     - none
     - ``word_stage`` is the register of release 1.3 whose set edges were
       already the staging loads, and the gate latches it before the same
       edges. The specification now says so. The function is unchanged.
     - sign-off ``equiv`` and ``rtl`` at both levels; partition bench
       ``sync``, ``flush`` and ``reset`` runs; ``staging_hold`` proof
       (r28, r30)
   * - G2
     - The hold exception from the staging registers to the word register
       was applied to the gated registers before its proof covered them.
     - serious
     - The proof ``staging_hold`` now models the gate's latch, steps every
       clock edge, and shows that the gated staging registers change only
       at a core edge where ``word_stage`` was set, never at a word clock
       edge or the edge after one. A bad variant with the gate always open
       fails it.
     - ``make proofs`` (run with commit 5553531)
   * - G3
     - The text did not say what a tx reset alone does to the gates and to
       the word phase.
     - minor
     - Reset and ``word_sync`` are free at every step of the proof, so a
       reset in any word phase is covered. The gates of the history and the
       offset open in reset, as the registers' synchronous reset needs.
     - ``staging_hold`` proof; partition bench ``reset`` run (r30)
   * - G4
     - The tail rows have no reset in their gate enable, so a tx reset seemed
       to leave the old tail in place.
     - none
     - The tails had no reset in release 1.3 either: ``tail_valid``, which
       is reset, keeps the tail out of the sum until a block has left one.
       The gates change no function.
     - sign-off ``equiv`` and ``rtl``; partition bench ``reset`` run (r30)
   * - G5
     - ``scan_en``, the gates' test enable, is held by case analysis in both
       modes, so its change between shift and capture is never timed, and
       the gating checks were stated at SS only.
     - minor
     - The sign-off times the gating checks of the enables at every corner
       of the functional mode. The change of ``scan_en`` between shift and
       capture is not timed, as for the scan flops' own enable; the tester
       must allow it a scan clock period, which the integration notes state.
     - sign-off ``slack`` and ``sdc`` (r30); integration notes, Release 2.0
   * - G6
     - The text did not say whether gate clock pins count as sinks of the
       skew figures, which would put the partition's skew past its limit.
     - minor
     - Every skew and insertion figure counts register clock pins alone; the
       specification now says so.
     - ``check-clock-skew`` and ``check-insertion-delay`` (r30)
   * - G7
     - The top's clock step aims at 351 ps, above the 350 ps limit, against
       the rule of 348 ps that the clock tree section gives for release 1.x.
     - serious
     - The aim is on the step's estimate, which read the latest register up
       to 7 ps later than the routed layout in most trials (3.9 ps in r30)
       and 1.6 ps earlier in one. The limit is judged on the routed layout
       by the own insertion check (345.2 ps in r30), and the margin left is
       listed as thin in the README.
     - ``check-insertion-delay`` (r27 T13, r30)
   * - G8
     - The spread across the levels kept only 4.6 ps of margin in the first
       trial quoted, and the later partition registers also change the hold
       of ``row_data``.
     - serious
     - The committed flow leaves 15.1 ps (84.9 ps in r30), and the README
       lists the margin as thin. The hold of ``row_data`` into the partitions is
       timed flat and by the sign-off at the top.
     - ``check-clock-skew``, ``check-flat-timing``; sign-off ``slack`` (r30)
   * - G9
     - The two power targets are consistent only while each partition stays
       under 16.4 mW.
     - minor
     - The specification states the limit. Both levels are measured by
       their own sign-off power check.
     - sign-off ``power`` and ``goals`` at both levels (r30)
   * - G10
     - The measured partition power came from a build with ICGx1 gates, not
       the ICGx4 SLVT gates of the wrapper, and run r27 named several builds.
     - minor
     - Run r27 now lists its trials one by one, and the figures of release
       2.0 come from its own sign-off run.
     - r27, r30
   * - G11
     - The duties are not multiples of 1/64, although the stream repeats
       every block.
     - editorial
     - They are counted over the steady 64-cycle windows of the workload run,
       in which the gearbox fill and the word phase drift against the block
       start, so a window holds 15 or 16 word edges.
     - ``make load-duty`` (r27)
   * - G12
     - With the outline kept, utilization falls below 56%, and the text
       said that most gated registers lose their multiplexers when fewer
       than half do.
     - editorial
     - 56% is a ceiling, and the text now names the groups that lose their
       multiplexers.
     - ``check-partition-area`` (r30)
   * - G13
     - The partition outline is 78.19 um wide in Floorplan and 77.760 um in
       Power.
     - editorial
     - Floorplan gives the planned outline, Power the die of the routed
       partition of release 1.x, which release 2.0 keeps.
     - sign-off ``size`` (r30)
   * - G14
     - The hold exception is stated in several sections, and the shift-mode
       sentence of the revised budget no longer matched the gated staging
       registers.
     - editorial
     - The Clock gates section gives the argument once and points to
       Constraints. In shift mode the word register still lands at the
       staging registers' mean, and the shift hold repair pads the ends that
       come within 10 ps.
     - ``check-flat-timing`` in shift mode (r30)

Review of the release 2.1 clock distribution
============================================

The revised Clock tree section (Release 2.1 budget) was reviewed afresh
against the requirements alone, with no other document. The review worked
the budget's figures, hold on ``row_data`` and the shaper inputs, the
staging to word register exception, the word clock spread and shift mode. Each row gives
the finding, the change to the specification or the flow, and the test or
run that settles it. Runs r35 (release 2.1 sign-off) and r33 (trials) are
the records named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - H1
     - The budget's partition line (353 to 378 ps) is not r30's mid
       arrivals (362.8 to 387.9 ps); on r30's partition the spread would be
       94.9 ps against 85.
     - serious
     - The line now names its source: the partition of release 2.1 as
       routed in trial I of run r33, whose branch comes about 9 ps earlier
       than r30's because the landing routes the clock entry net again.
       The spread is held by the own check on mid arrivals at SS and FF.
     - ``check-clock-skew`` with release 2.1's margins (r35)
   * - H2
     - With a 335 ps insertion and an 85 ps spread the top has 8.6 to
       9.2 ps for its own spread on r30's partition, not the 13 to 19 ps the
       text gave.
     - serious
     - The budget now derives the top's window from the routed partition
       of release 2.1 (mid 378 ps) and the landing's aim, and the routed
       landing lifts the early leaves towards the latest one. The window
       is met only to the rounding of the check in the release layout
       (85.0 ps, run r35), which stays in the pending list.
     - ``check-clock-skew`` and ``check-insertion-delay`` on one layout
       (r35)
   * - H3
     - The latest partition register's late arrival against the top's
       earliest early arrival is 136.0 / 102.0 ps in r30 and grows when the
       top comes earlier.
     - serious
     - The specification's limits are on mid arrivals, as the sign-off and
       own checks judge them (Revised budget); the late-against-early
       figure is reported by ``check-clock-skew`` and listed as open in the
       README where it stays above 100 ps. Hold across the levels is
       judged by the flat timing check with late and early arrivals.
     - ``check-clock-skew`` (reported), ``check-flat-timing`` hold at SS
       and FF (r35)
   * - H4
     - Late against early ratios (1.14 to 1.22) exceed what a 5% derate
       gives; the text does not say what they hold.
     - minor
     - Open: the arrivals are the timer's, with the constraints' 5% early
       and late derates; why some stages exceed 1.105 was not traced in
       this release. The skew figures use mid arrivals, which the excess
       does not move.
     - ``make clock-budget`` (r35); cause not traced
   * - H5
     - The clock step's whole cells (19 to 24 ps) against a 13 ps fixed
       correction leave the routed landing more than its root cells' range.
     - serious
     - The root cells on the routes take kinds from BUFx24 SLVT to BUFx3
       LVT, wider than the clock step's, and the leaves carry the rest:
       each leaf's sizes span about 24 ps (r33). The wording of the
       correction is fixed: the step aims 13 ps above 335 ps because its
       estimate reads high.
     - r33 trials I and J; ``check-insertion-delay`` (r35)
   * - H6
     - The threshold voltage swap after the final route comes after hold
       repair, and no hold check follows it in the flow.
     - serious
     - Sign-off and the own flat timing check time hold on the final
       layout at SS and FF in both modes; the swap moves no wire.
     - sign-off ``slack`` and ``check-flat-timing`` (r35)
   * - H7
     - ``row_data`` hold has had no budget since release 2.0.
     - serious
     - Hold on ``row_data`` is repaired on the routes and judged flat
       across the levels at SS and FF; the hold cells are counted in the
       run record.
     - ``check-flat-timing`` hold at SS and FF, sign-off routing overflow
       and DRC (r35)
   * - H8
     - The routed landing puts the input registers' latest near the aim,
       not at the top's mean, which raises the shaper inputs' hold need.
     - minor
     - The port budgets count from the register nearest the mean as read on
       the final layout, and the routed hold repair pads the inputs that
       miss, one hold cell on each.
     - ``check-flat-timing`` hold on the inputs, ``scripts/input_hold_cells.py``
       (r35)
   * - H9
     - What the shaper inputs' minimum delay counts from is not stated.
     - serious
     - The constraints set the input delays against the register nearest
       the mean clock arrival of the top's registers (Constraints); the
       flat check reports that register for every session.
     - ``check-flat-timing`` (names the register, r35)
   * - H10
     - Which of the two cells in series on a shaper input counts as the
       hold cell, and what happens when one cell cannot meet the margin.
     - editorial
     - The text now says: the HB3xp67 at the port is the port buffer; of
       the cells behind it, the first stays, in the smallest hold cell
       that meets the margin, or the largest, which the flow reports.
     - ``scripts/input_hold_cells.py`` on the final netlist (r35)
   * - H11
     - The staging to word register exception holds; its conditions (a
       reset of one domain, the cycle unit of the multiplier) are not
       shown in this section.
     - minor
     - Unchanged since release 2.0: the formal proof and the constraint
       (Constraints) are release 2.0's, and release 2.1 changes no RTL.
     - sign-off ``exceptions`` and ``crossings`` (r35)
   * - H12
     - No release 2.1 figure for the staging to word register pairs.
     - minor
     - Reported by ``check-clock-skew`` as the clk_tx to clk_dac crossing
       pairs, held to 85 ps.
     - ``check-clock-skew`` (r35)
   * - H13
     - Whether the landing leaves the four partition pins alone.
     - editorial
     - It does: only SRAM clock pins among the macros, and only leaves that
       drive register clock pins alone.
     - ``check-word-clocks`` at SS and FF (r35)
   * - H14
     - The section does not say that the partition's clock gates open in
       shift mode.
     - serious
     - They do, on ``test_enable`` (Clock gates); unchanged in release 2.1.
     - ``check-scan-shift`` (r35)
   * - H15
     - Shift hold after the clk_cfg tap move and the landing.
     - minor
     - Shift-mode hold is judged on the final layout.
     - ``check-flat-timing`` shift mode at SS and FF (r35)
   * - H16
     - Spare flops with tied clocks as unconstrained endpoints.
     - minor
     - Their inputs are tied low, so they are no timing endpoints; the
       clock and flat checks count them apart.
     - sign-off ``constrained`` (r35)
   * - H17
     - The clk_cfg budget line mixes late and mid arrivals; 66.4 + 21.1 +
       5.6 is 93.1, not 91.8.
     - editorial
     - The line now gives the mid arrival; the growth is stated as the
       register file's and the core tree's moves, which do not add exactly,
       since the pairs' registers differ between the runs.
     - ``check-clock-skew`` clk_cfg pairs (r35)
   * - H18
     - Inconsistent figures in the older text (2 ps left under 350, 28 ps
       called 20, three repeater stages against four cells, FF at 0.6).
     - editorial
     - Corrected where they describe release 2.1; the older paragraphs
       stay as the record of their releases.
     - text
   * - H19
     - Figures without a source (hold need, HB3xp67 delays, guards, the
       13 ps correction, the leaf window).
     - minor
     - The release 2.1 lines name run r33 or the flow settings.
     - text
