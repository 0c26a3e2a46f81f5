# Transmit DAC serializer

The transmit DAC serializer of a 200G coherent DSP, hardened in ASAP7 at a
1,125 MHz core clock. It takes IFFT blocks of 2,048 samples per channel from
the pulse shaper (2,048 bits a cycle), turns them from tile order to time
order in a ping-pong corner-turn of sixteen 64x256 SRAMs, and drives four
DAC channels (XI, XQ, YI, YQ). Each channel is a hardened partition,
`dac_channel`, placed four times on the east edge of the top,
`dac_serializer`: it restores sample order, overlap-adds, scales to 8-bit
codes, delays each of its four DAC sub-lanes by a programmable offset and
packs the samples into 124-sample words on its own /4 word clock. An
AXI4-Lite register file on the /2 clock sets the scaling and offsets.

![Routed top level of release 2.2 with the four partitions on the east edge, run r37](runs/images/r37_dac_serializer.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the hand-off in
[doc/integration.rst](doc/integration.rst), and the review findings with
their covering tests in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 2.2 is signed off at both levels, and every target of the
specification is met. One of the clock margins that release 2.1 set itself,
the spread across the levels at SS, reads 91.0 ps against 85 and fails its
own check; it stands in the pending list. The figures below come from
commit c97bff7 (runs r37 and r38) and, for release 2.1, from commit 9695106
(run r35).

Release 2.2 mends the register file: the assertion of `cfg_rst_n` reached
the inputs of the setting, STATUS, response and read data registers and of
the resync request through the gated AXI ready and valid outputs, so a
write at the next clk_cfg edge could apply in part. Every register now
takes registered state only, and the synchronizer output drives the output
gates alone; a write whose handshake would fall at the first clk_cfg edge
after the assertion applies whole (interface specification, Resets). The
constraints time the path from `cfg_rst_n` to the gated outputs in one
clk_cfg cycle, as the specification lists it, with the timer searching
through the flops' clear arcs in the flow, the sign-off and the flat timing
check. A new own check, `check-reset-paths`, finds no register input that a
reset port reaches outside its synchronizers; on release 2.1's netlist it
finds 120 (run r37). Software sees no change, and the ID reads revision 3.

The partition keeps release 2.1's layout byte for byte; the top is laid out
again from the RTL with release 2.1's flow settings, spare cells and clock
margins. Run r37, `make signoff` from a clean checkout of commit c97bff7,
built both levels from an empty build and gave SIGNOFF PASS for
`dac_channel-2.2` and `dac_serializer-2.2`, with release 2.1's power goals,
timing at every corner of both modes, gate simulations, equivalence, DRC,
LVS and static drop included. Every own check passed but
`check-clock-skew`, which holds the design to the 85 ps margin on the
spread across the levels and read 91.0 ps, so make exited 2 (Open items).
Its `--release` run is r38 (Releases).

`rtl/`, `tb/` and `model/` hold release 2.2. The builds of earlier releases
(the 1.x line with its ECO and metal-only change, and the rebuilds of
releases 2.0 and 2.1) are not part of the build or CI: their make
targets stand in `mk/earlier_releases.mk`, `mk/release.mk`, `mk/eco.mk` and
`mk/metal.mk`, with the patches in `eco/` and the change scripts in `flow/`,
and run at commit 4016162 (`make release-2.1`, `release-2.0`,
`release-1.3`, `signoff-1.3` and so on there).

Each figure names the run that made it, and `runs/runs.rst` gives the
commit of each run.

| figure | release 2.1 (r35) | goal | release 2.2 (r37) |
|---|---|---|---|
| `dac_channel` power, TT, workload | 14.78 mW | at most 15.0 mW | 14.78 mW |
| `dac_serializer` power, partitions and SRAMs included | 219.31 mW | at most 225.0 mW | 222.80 mW |
| `dac_serializer` own cells, clock / sequential / combinational | 4.03 / 11.67 / 45.08 mW | | 4.47 / 12.19 / 47.61 mW |
| `dac_channel` cell area, utilization | 4,949.2 um2, 53.5% | | 4,949.2 um2, 53.5% (same layout) |
| `dac_serializer` cell area (top cells) | 5,730.1 um2 | | 5,917.4 um2 |
| spare cells, partition / top (tie cells not counted) | 66 / 110 | at least 45 / 105 | 66 / 110 (`make spare-map`) |

Clock margins, from the own checks (`runs/r37_release_22_signoff.rst`):

| figure | limit | margin | release 2.1 (r35) | release 2.2 (r37) |
|---|---|---|---|---|
| top clk_tx insertion, latest register, SS | 350 ps | at most 335 ps | 334.2 ps | 333.7 ps |
| clk_tx spread across the levels, mid arrivals, SS / FF | 100 ps | at most 85 ps | 85.0 / 77.4 ps (SS missed) | 91.0 / 84.2 ps (SS missed, pending) |
| crossing pairs, clk_cfg / clk_dac against clk_tx, SS | 100 ps | at most 85 ps | 38.1 / 46.6 ps | 14.7 / 46.6 ps |
| latest partition register late against earliest top register early, SS / FF | | reported, under 100 ps if possible | 134.5 / 109.4 ps | 141.7 / 117.6 ps (over 100) |

| target (specification) | limit | `dac_channel` 2.1 (r35) | `dac_serializer` 2.1 (r35) | `dac_channel` 2.2 (r37) | `dac_serializer` 2.2 (r37) |
|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | 0 ps | +66.3 ps | +78.3 ps | +66.3 ps | +44.5 ps |
| hold at SS, TT and FF, 8 ps uncertainty, both modes | 0 ps | +6.3 ps (shift, FF) | +6.4 ps (func, FF) | +6.3 ps (shift, FF) | +2.1 ps (func, FF) |
| cfg reset to the gated AXI outputs, one clk_cfg cycle, SS | 0 ps | | not timed | | +657.2 ps |
| flat timing across the levels, both modes, setup at SS, hold at SS and FF | 0 ps | | setup +63.4 ps; hold +21.4 / +7.8 ps func SS / FF, +21.0 / +3.6 ps shift SS / FF | | setup +40.2 ps (ports; +63.4 register to register); hold +22.2 / +5.0 ps func SS / FF, +22.2 / +3.6 ps shift SS / FF |
| SLVT share of cells | 35% | 4.1% | 29.0% | 4.1% | 26.7% |
| partition utilization, outline (goal 9,750 um2) | 56% | 53.5%, 9,741.8 um2 | | 53.5%, 9,741.8 um2 | |
| channels between partitions | 12 um | | 10.8 um | | 10.8 um |
| skew within a partition (clk_tx, clk_dac) | 80 ps | 22.1 ps, 2.9 ps | | 22.0 ps, 2.9 ps | |
| clk_tx skew across the levels, SS / FF (mid arrivals) | 100 ps | | 85.0 / 77.4 ps | | 91.0 / 84.2 ps |
| skew at crossing flop pairs, clk_cfg and clk_dac against clk_tx, SS | 100 ps | | 38.1 ps, 46.6 ps | | 14.7 ps, 46.6 ps |
| clk_tx insertion to top flops | 350 ps | | 334.2 ps | | 333.7 ps |
| clk_tx insertion to partition flops, from the top's port | 595 ps | 408.4 ps | | 419.8 ps | |
| clk_cfg insertion | 420 ps | | 296.1 ps | | 319.0 ps |
| clk_dac insertion, from the top's port | 714 ps | 445.1 ps | | 456.5 ps | |
| word clock spread at the four `dac<n>_clk` pins, SS / FF | 50 ps | | 3.5 / 3.0 ps | | 2.8 / 2.5 ps |
| static IR drop per rail (0.5% partition, 2.5% top) | 3% | 0.44% | 1.66% | 0.44% | 1.67% |
| DAC timing at the pins, hold and setup margin, worst channel and corner | 250 ps, 1.6 ns | | 670.7 ps, 922.1 ps | | 670.8 ps, 922.1 ps |
| hold cells on a shaper input (pads and hold repair cells), `scripts/input_hold_cells.py` | 1 | | at most 1 (2,021 inputs with one, 27 with none) | | at most 1 (1,730 inputs with one, 318 with none) |
| cycles per block, samples per block | 64, 1,984 | | 64, 1,984 | | 64, 1,984 |
| latency of a block's first entry, worst word phase | 84 cycles | | 83 cycles | | 83 cycles |
| divider phases after every reset and resync, words aligned | pass | | pass | | pass |
| scan shift through every chain, clock gates in the chains' clocks | pass | 8 chains | 40 chains | 8 chains | 40 chains |
| placed cells (specification, Sizes) | 35,050 / 46,250 | 33,949 | 46,468 | 33,949 | 45,602 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The skew, insertion and partition figures of `dac_channel` are read at the
top by the own checks, so they follow the top's tree although the
partition's layout is the same.

Power by register group in each partition of release 2.0, from the
sign-off's power reports (`make power-breakdown`, runs r25 and r30; release
2.1's partition draws 14.78 mW with the same gates):

| group | flops | release 1.3 (mW) | release 2.0 (mW) | gate enable |
|---|---|---|---|---|
| gearbox head word | 992 | 1.490 | 0.702 | `write_head` or `take` |
| gearbox second word | 992 | 1.435 | 1.051 | `write_second`, `carry_second` or `take` |
| gearbox spill | 224 | 0.302 | 0.027 | `carry_spill` |
| skew delay line staged word | 992 | 1.471 | 0.552 | `word_stage` |
| delay history and active offset | 172 | 0.255 | 0.096 | `rst` or `word_stage` |
| overlap tails, first and second row | 1,024 | 1.344 | 0.340 | their loads |
| the 22 clock gates | | | 0.046 | |
| clk_tx and clk_dac tree buffers | | 3.50 | 2.01 | |
| ungated registers (sum, input, codes, word register) | 2,304 | 3.763 | 3.748 | none |
| hold cells | | 0.398 (4,003 cells) | 0.432 (5,326 cells) | |
| partition total | | 20.0 | 14.77 | |

At the top, release 2.0 saves 17.9 mW, of which 21.0 mW come from the four
partitions; the top's own cells draw 66.0 mW against 63.0 mW (r25, r30),
and the SRAMs are counted as before.

## Open items

`signoff/pending` holds one row of the project's own:
`clk_tx-spread-margin-2.1`. These weaknesses are known and left as they
are:

* The 85 ps margin on the clk_tx spread across the levels, which release
  2.1 set itself and release 2.2 keeps, is missed at SS: run r37 reads
  91.0 ps (299.5 to 390.4 ps, mid arrivals; 85.0 ps in release 2.1, r35),
  and `make signoff` fails its own `check-clock-skew` on it; the
  specification's 100 ps limit is met, and FF reads 84.2 ps. The top's new
  netlist moved the clock step's choice for the core tree's root delay cell
  from BUFx10 to BUFx12f, and that cell shares the root mux output with the
  partition trunk: the mux and the trunk took 4.8 and 3.7 ps more at SS, and
  the partition pins land 9.4 ps later (`runs/r37_release_22_signoff.rst`,
  against a byte-equal rebuild of r35's layout). The latest partition
  register, a gated gearbox register, still lands one tree level (about
  28 ps) behind the free ones. Not tried: a partition trunk driven apart
  from the core tree's root delay cells, and a delay cell ahead of an early
  leaf on the routes.
* The top's insertion keeps 1.3 ps of its 335 ps margin (333.7 ps, r37),
  and the clock step still places its whole delay cells on its estimate,
  at 335 ps plus the 13 ps by which the estimate read high in trials A and
  C of run r33; the routed landing sets the figure against 334 ps on the
  extracted wires.
* Read late against early, the latest partition register and the earliest
  top register are 141.7 and 117.6 ps apart at SS and FF (r37; 134.5 and
  109.4 ps in r35), over the 100 ps aimed at where the structure allowed.
  Timing across the levels is judged with the derates by the flat timing
  check, which passes.
* Hold at FF in the functional mode keeps +2.1 ps at sign-off, on the
  clk_cfg to clk_tx crossing from `u_axi_regfile.channel_offset[57]` to
  `u_config_shadow.cfg_offset[57]` (+6.4 ps in r35); the flat timing check
  reads +5.0 ps there. Setup at SS keeps +44.5 ps, on `in_start` to
  `u_input_port.write_count[4]` (+78.3 ps in r35).
* The sign-off configuration has no setting for the search through clear
  arcs; the constraints set the timer's variable, which the sign-off's
  timing reads with them, and its reports show the reset paths timed
  (r37). A write whose handshake would fall at the first clk_cfg edge
  after a cfg reset applies whole by the structure that the reset-path
  check holds; no simulation with delays shows it, and that a RESYNC in
  such a write is dropped after a hold of three clk_tx cycles or more, and
  may be issued after a shorter one, is reasoned from the RTL and not
  simulated. The reset-path check allows endpoints by instance name
  patterns of the clock generator, read from the netlist's names.
* Not taken from release 2.0's list, each with its trial in run r33: the
  partition's straps from the core's west edge took its static drop from
  0.444% to 0.349% but landed its registers 17.8 ps later (spread 99.1 ps);
  SLVT back to LVT took the top's own power from 60.6 to 58.7 mW with the
  margins met on trial I's layout, but missed setup by 5.5 ps on a path from
  a top input port to `u_input_port.rotate_select[20]` with the median
  spare anchors of trial K, and was left out before its cause was found;
  the shaper input port cell was not tried (547 inputs carry a setup or slew
  repair cell behind it in r37, 29 in r35, 282 in r30).
* The register file's spare cluster stood on the mean place of its logic,
  about 30 to 45 um west of most of its cells, in r35; this was not read
  again on r37's layout.
* The clock tracer's ratio of late to early arrivals (1.14 to 1.22 a stage)
  exceeds the 1.105 of the 5% derates, and the cause was not traced (design
  review, row H4).
* `scan_en` is the clock gates' test enable and is held by case analysis in
  both modes, so its change between shift and capture is not timed against
  the gates' latches, as it is not against the scan flops' own select; the
  integration notes ask the tester to hold it for a scan clock period. The
  gates' enable faults, like every test pattern, were not generated: the
  project has no pattern generator.
* The gearbox proof models each latch-based gate as a clock enable on
  clk_tx, which its staging counterpart checks with the latch modelled; no
  proof covers scan mode (test enable high), and the tail and history gates
  are covered by the sign-off's equivalence check with `scan_en` at 0 and
  by the benches, not by a proof of their own.
* Power at the top counts each SRAM by its Liberty and 3 mW assumed, and the
  activity comes from a run without cell delays, so glitch power is left
  out of every power figure.

Mutant survivors, which the sign-off's mutant check counts within its bars:
partition survivor 106 and top survivors 92 and 0 in r37 (106 and 92 in
r30); no other survivor is listed. None can
be killed by a test, because none changes an output from a start of zeros
under any input sequence. The sign-off's own proof of each stops undecided,
so they stay survivors in its list. Each is proved equal to the RTL by `make
proofs` (`tests/proofs`, runs r14 and r15, and again for release 2.0 with
the gates), which also shows a
counterexample for one bad variant of each:

* Partition, survivor 106: the gearbox's row accept without the
  `~word_flush` term. In a flush cycle the mutant still writes the row into
  the word buffer, but the flush clears the fill count in the same cycle and
  sets the discard flag, so the next accepted row starts a new word at slot
  0 and every slot is written again before a word is taken. The block marker
  and offset that the mutant may also write are overwritten by that row, and
  the skew delay line reads them only with a take. The proof compares the
  take, the word and, with a take, the marker and offset of the original and
  the mutated gearbox, both driven by one word clock, with every other input
  free.
* Top, survivor 92: the resync request held at 1 once out of reset. A resync
  then runs at every phase 0 and reloads each partition's word counter with
  the value it already has. Outputs differ only while a partition's counter
  is out of phase with the top's. In the RTL only a fault inside the design
  reaches that state, since the scan chains that could also load it exist
  only in the netlist. The top bench can't create it, because a bench may
  not reach inside the design, and the mutant runs simulate a flattened copy
  of the RTL without its internal names. The proof compares the clock
  generator's outputs and a partition's word clock outputs, the only logic
  that `word_sync` reaches, with every clock, reset and request input free.

* Top, survivor 0: the offset saturation compare in
  `u_channel2.u_channel_input` against 4 instead of 5 (`DELAY_DEPTH`-1).
  The two differ only for a requested offset of 5, where both arms of the
  select give 5. The sign-off's own proof showed it equivalent in r12 and
  r14, and stopped undecided in r15, where it stays a survivor. The proof
  in `tests/proofs` compares every output of the original and the mutated
  module with every input free.

## Releases

Release 2.2 is made from commit c97bff7, whose clean checkout run r37
built and signed off with `--record` (both levels SIGNOFF PASS, the lock
check in reach and passing; every own check passed but the spread margin,
which is pending). Run r38 then ran `signoff run signoff/NAME.toml
--release` for `dac_channel_2.2` and `dac_serializer_2.2` on the same build
and checkout, against the record in `runs/signoff.csv` that r37 wrote. The
commits after c97bff7 change the records, the documents, the pending
list and two Makefile comments, none of which changes a layout input.

| level | verdict, r37 (`--record`) | verdict, r38 (`--release`) |
|---|---|---|
| `dac_channel-2.2` | SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record | SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults |
| `dac_serializer-2.2` | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults |

The earlier releases below are rebuilt at commit 4016162, whose make files
hold their targets; from commit c97bff7 on, `rtl/` holds release 2.2.

Release 2.1 is made from commit 9695106, whose clean checkout run r35
built and signed off with `--record` (both levels SIGNOFF PASS; every own
check passed but the spread margin of release 2.1, which is pending). Run
r36 then ran `signoff run signoff/NAME.toml --release` for `dac_channel_2.1`
and `dac_serializer_2.1` on the same build and checkout, against the record
in `runs/signoff.csv` that r35 wrote; the lock's reference copy was out of
reach of r35's checkout, so its lock check was not applicable, and r36
ran with it in reach (`signoff lock`: LOCK PASS). The commits after
9695106 change the records, the documents, the pending list and the clock
budget tracer, none of which the layouts read.

| level | verdict, r35 (`--record`) | verdict, r36 (`--release`) |
|---|---|---|
| `dac_channel-2.1` | SIGNOFF PASS: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record | SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults |
| `dac_serializer-2.1` | SIGNOFF PASS: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults |

Release 2.0 is made from commit 60d06fe, whose clean checkout run r30 built
and signed off with `--record` (both levels SIGNOFF PASS, every own check
passed). Run r32 then ran `signoff run signoff/NAME.toml --release` for
`dac_channel_2.0` and `dac_serializer_2.0` on the same build and checkout,
against the record in `runs/signoff.csv` that r30 wrote. The commits after
60d06fe change the records, the documents and the project's own scripts,
none of which the layouts read: commit de0de7e leaves the clock gates out of
the floorplan check's scan coverage, which had failed CI's two floorplan
parts on 60d06fe, and later commits rename a row of the power breakdown and
add the count of hold cells on the shaper inputs. Commit 594b0e9, before
60d06fe, lets `make release-1.3` build the 1.x line from its own sources;
run r31 rebuilt release 1.3 from a clean checkout of 60d06fe byte for byte.

| level | verdict, r30 (`--record`) | verdict, r32 (`--release`) |
|---|---|---|
| `dac_channel-2.0` | SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record | SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults |
| `dac_serializer-2.0` | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults |

Release 1.3 is made from commit 1d26850, whose clean checkout run r25
built and signed off with `--record`. It changes the top alone, in the metal
layers alone: SLVERR on AXI accesses above the register map and ID
revision 3, with 18 spare cells of release 1.2 connected. The partition is
release 1.2's. Run r26 then ran `signoff run signoff/NAME.toml --release`
for `dac_channel_eco` and `dac_serializer_metal` on the same build and
checkout, against the record in `runs/signoff.csv` that r25 wrote. The
commits after 1d26850 change the records and documents, and commit 4ff4531
lets CI's flow, which sets its own build root, find the release copies of
the sources (at 1d26850 that part of CI failed); `make signoff` with the
default build root builds the same layouts at either commit.

| level | verdict, r25 (`--record`) | verdict, r26 (`--release`) |
|---|---|---|
| `dac_channel-eco` | SIGNOFF PASS: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record | SIGNOFF PASS: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults |
| `dac_serializer-metal` | SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, faults, record | SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt, faults |

Release 1.2 is made from commit 05ce56c, whose clean checkout run r22
built and signed off with `--record`. It changes the DAC codes to offset
binary (idle code 0x80) and the ID to 0x4453_0002, as an ECO on the routed
layouts of release 1.1, and seeds spare cells for later metal-only
changes. Run r23 then ran `signoff run signoff/NAME_eco.toml --release` at
both levels on the same build and checkout, against the record in
`runs/signoff.csv` (written by r20 and again, byte-equal, by r22). The
commits after 05ce56c change the records and documents only.

| level | verdict, r22 (`--record`) | verdict, r23 (`--release`) |
|---|---|---|
| `dac_channel-eco` | SIGNOFF PASS: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record | SIGNOFF PASS: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults |
| `dac_serializer-eco` | SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, faults, record | SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt, faults |

An earlier attempt, r20 on commit f18be02 with its `--release` run r21,
gave the same layouts and a partition release PASS; the top's release run
of r21 was cut off when its machine was shut down, and gave no verdict.

Release 1.1 is made from commit 5dd71e6, whose clean checkout run r17
built and signed off. The record that the release bars compare with came
from that run's `--record` and is committed in `runs/signoff.csv`; run r18
then ran `signoff run signoff/NAME.toml --release` at both levels on the
same build. The commits after 5dd71e6 change the records and documents
only.

| level | verdict, r17 (`--record`) | verdict, r18 (`--release`) |
|---|---|---|
| `dac_channel` | SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record | SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults |
| `dac_serializer` | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults |

Release 1.0 is commit bccaf6f (run r12). Its whole sign-off under the
release bars gave SIGNOFF PASS for the partition and SIGNOFF FAIL for the
top on three ports without a port buffer. Run r15 at commit 729cbbd passed
the whole sign-off at both levels but missed the clk_tx spread across the
levels, and no `--release` run was made on it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks of release 2.2 at both levels, the self-test of the reset-path check
on its hand-written bad netlist, the partition's flow from an empty build
through global placement and the scan stitch, the equivalence proof of that
netlist against its RTL, the early constraint and tap checks on both placed
levels (the top placed with its spare cells, the partition's layout behind
the top's views), and the floorplan check with its self-test. The builds
and checks of earlier releases are not run in CI. `bash .ci/run` with an
empty HOME passed all 11 parts in 11.6 minutes on 15 cores on commit
c97bff7; the commits after it change documents, records, the pending
list and two Makefile comments, and change no input of a CI part.

| command | result |
|---|---|
| `make signoff` | release 2.2: both levels from `rtl/` to GDS with the hand-off views, the whole sign-off of `dac_channel_2.2` and `dac_serializer_2.2`, then every own check with the clock margins and the spare map; fails unless both give SIGNOFF PASS and every check passes (119 minutes in r37 with `THREADS=8`, beside a CI run) |
| `make release-2.2` | release 2.2's layouts and hand-off views, in `build/` |
| `make LEVEL=dac_channel finish views` | the partition to GDS, with its LEF, Liberty (SS, TT, FF and shift mode), SPEF, netlist and SDC under `build/dac_channel/views` |
| `make LEVEL=dac_serializer finish` | the top to GDS with the partitions as macros, building the partition first |
| `make handoff` | the top's views, the pin orders and the DAC timing view |
| `make checks` | the project's own checks of the targets that sign-off does not measure, on the final databases, with the clock margins |
| `make check-reset-paths` | the endpoints that each reset port reaches through the clear arcs on the top's final netlist, held to the synchronizers, the flops after them and the gated AXI outputs |
| `make spare-map` | the spare map of the final layouts, with the counts by cluster, the kinds, ties and reach checked |
| `make clock-budget` | the clk_tx latency budget, stage by stage, of chosen registers at SS and FF |
| `make checks-selftest` | each own check run on a bad input, passing only when the check fails |
| `make power-breakdown`, `make load-duty` | power by unit and register group from the sign-off's power reports, and each register group's load duty on the workload runs |
| `make cell-counts` | each level's placed cells by origin |
| `make cases` | the test cases, regenerated by the reference model |
| `make proofs` | the formal proofs that the surviving mutants change no output, and of the word staging hold exception with the gated staging registers (about 6 minutes) |
| `signoff run signoff/dac_serializer_2.2.toml` | the whole sign-off of the top (71.9 minutes in r38) |
| `signoff run signoff/dac_channel_2.2.toml` | the whole sign-off of the partition (10.4 minutes in r38) |

At commit 4016162, `make release-2.1`, `release-2.0`, `release-1.1`,
`release-1.2`, `release-1.3`, `signoff-1.3`, `signoff-eco`, `signoff-base`
and `release-sources` rebuild and sign off the earlier releases; the
configurations of those releases (`signoff/dac_*_2.0.toml`, `*_eco.toml`,
`dac_serializer_metal.toml`, `dac_channel.toml`, `dac_serializer.toml`)
stay in `signoff/` and read their builds there.

`build/` may be a link to a scratch folder. Every stage writes its database
under `build/<level>/` and is redone only when the content of its inputs
changes.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS counts as signed off. Synthesis,
placement and routing, simulation and equivalence are run by the tools
listed, with their versions and the step each one runs, in
[tools/README.rst](tools/README.rst); everything that names them is kept in
`tools/`. Verilator, KLayout, OpenROAD (for pictures), Yosys (cell models for
the scan simulation), SymbiYosys (the proofs) and Python 3 are also
used. The kit is ASAP7, read from
`$FLOW_HOME/platforms/asap7`; no kit file is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 2.2, one module a file; `dac_pkg.sv` holds `DELAY_DEPTH`, `clock_gate.sv` wraps the kit's clock gate |
| `eco/` | the reverse patches to releases 1.3, 1.2 and 1.1, the fingerprints of the starts (r17, r22), the expected changes and the spare map of release 1.3; used at commit 4016162 |
| `designs/` | the design files of releases 1.1, 1.2, 1.3 and of the partition of releases 2.0 to 2.2; those of the 1.x line name their copies in `build/release`; `design.json` is the top of releases 2.0 to 2.2 |
| `tb/` | the top and partition testbenches (locked), the SRAM and clock gate models, the load duty monitor |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases of the model, and hand-written bad inputs of the own checks |
| `tests/proofs/` | the proofs of the surviving mutants and of the staging hold exception |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout scripts, one a stage, and the settings of each level; `eco*.tcl`, `eco_cones.py`, `spares.tcl` and `eco_grid.tcl` make the ECO of release 1.2, `eco_spares.py`, `metal.tcl` and `metal_finish.tcl` the metal-only change of release 1.3; `spares.tcl` also seeds the spare cells of releases 2.1 and 2.2 in the place stage; the ECO scripts run at commit 4016162 |
| `tools/` | the make include, synthesis script and notes of the tools |
| `signoff/` | the sign-off configurations, the specification's limits (locked copies) and the open items |
| `scripts/`, `mk/` | the project's own checks and the CI targets; `mk/earlier_releases.mk`, `release.mk`, `eco.mk` and `metal.mk` hold the targets of earlier releases and are included by no make file |
| `runs/` | the table of runs, a record of each run that decided something, the power breakdowns before and after release 2.0 (`runs/power`), release 2.1's clock budgets, margin table and spare map (`runs/r35`), and release 2.2's clock budget and reset-path reports (`runs/r37`) |
| `doc/` | the specification, interface, integration notes and review table |
