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

![Routed top level of release 1.3 with the four partitions on the east edge, run r25](runs/images/r25_dac_serializer.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the hand-off in
[doc/integration.rst](doc/integration.rst), and the review findings with
their covering tests in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.3 is signed off at both levels, and every target of the
specification is met. It answers AXI4-Lite accesses above the register map
(byte addresses 0x20 to 0xFF) with SLVERR and reads ID revision 3. It is made
in the metal layers alone on the routed top of release 1.2, with 18 of the
105 spare cells that release 1.2 placed, and keeps the partition of release
1.2 as it is (specification, Engineering change 1.3). `rtl/`, `tb/`,
`model/` and the cases hold release 1.3; make derives the sources of
releases 1.2 and 1.1 from them by reverse patches and rebuilds all three
releases (Building and testing). Run r25, `make signoff` from a clean
checkout of commit 1d26850, rebuilt release 1.1 and checked it against run
r17, made release 1.2 and checked it against run r22 byte for byte, made the
metal-only change and gave SIGNOFF PASS for `dac_channel-eco` (the
partition, unchanged since release 1.2) and `dac_serializer-metal`, with
timing at every corner of both modes, gate simulations, equivalence with
the resynthesised netlist and the RTL of release 1.3, the frozen base layers, DRC,
LVS and static drop included, and every own check passed. Release 1.3 is
made from that build, and its `--release` run (r26) gives SIGNOFF PASS at
both levels (Releases).

Each figure names the run that made it, and `runs/runs.rst` gives the
commit of each run. Every figure of r25 comes from that one run. The
partition's layout is release 1.2's, which runs r20 and r22 built byte for
byte alike.

| target (specification) | limit | `dac_channel` | `dac_serializer` | run |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | 0 ps | +43.8 ps | +53.5 ps | r25 |
| hold at SS, TT and FF, 8 ps uncertainty, both modes | 0 ps | +3.8 ps (shift, FF) | +4.7 ps (FF, clk_cfg crossing) | r25 |
| flat timing across the levels, both modes, setup at SS, hold at SS and FF | 0 ps | | setup +43.2 ps; hold +27.4 / +4.9 ps func SS / FF, +21.1 / +5.9 ps shift SS / FF | r25 |
| SLVT share of cells | 35% | 4.9% | 27.3% | r25 |
| partition utilization, outline (goal 9,750 um2) | 56% | 55.1%, 9,741.8 um2 | | r25 |
| channels between partitions | 12 um | | 10.8 um | r25 |
| skew within a partition (clk_tx, clk_dac) | 80 ps | 5.1 ps, 2.5 ps | | r25 |
| clk_tx skew across the levels, SS / FF (mid arrivals) | 100 ps | | 76.3 / 69.4 ps | r25 |
| skew at crossing flop pairs, clk_cfg and clk_dac against clk_tx, SS | 100 ps | | 66.4 ps, 59.9 ps | r25 |
| clk_tx insertion to top flops | 350 ps | | 339.6 ps | r25 |
| clk_tx insertion to partition flops, from the top's port | 595 ps | 394.9 ps | | r25 |
| clk_cfg insertion | 420 ps | | 266.8 ps | r25 |
| clk_dac insertion, from the top's port | 714 ps | 455.3 ps | | r25 |
| word clock spread at the four `dac<n>_clk` pins, SS / FF | 50 ps | | 2.6 / 2.3 ps | r25 |
| static IR drop per rail (0.5% partition, 2.5% top) | 3% | 0.25% | 2.24% | r25 |
| DAC timing at the pins, hold and setup margin, worst channel and corner | 250 ps, 1.6 ns | | 651.6 ps, 926.8 ps | r25 |
| hold cells on a shaper input (pads and repair hold cells) | 1 | | at most 1 | r17; placement kept by the frozen checks of r22 and r25 |
| cycles per block, samples per block | 64, 1,984 | | 64, 1,984 | r25 |
| latency of a block's first entry, worst word phase | 84 cycles | | 83 cycles | r25 |
| divider phases after every reset and resync, words aligned | pass | | pass | r25 |
| scan shift through every chain | pass | 8 chains | 40 chains | r25 |
| placed cells (specification, Sizes) | 35,050 / 46,250 | 35,173 | 46,406 | r25 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | r25 |

The metal-only change of release 1.3 at the top, as the sign-off's frozen
check, the stage's reports and `eco/spare_map.txt` give it:

| figure | release 1.3 | run |
|---|---|---|
| changed endpoints | read data bit 0 (ID), `axi_rresp[1]`, `axi_bresp[1]`, two new response registers | r25 |
| cells added, removed, resized, moved | 0, 0, 0, 0 | r25 |
| base layers (cells, places, fill) | unchanged | r25 |
| nets rerouted | 39 | r25 |
| spare cells used, by cluster | 18: `regfile` 9, `input` 8, `read` 1 | r25 |
| spare cells left at the top | 87; none of SDFHx1, INVx2 or NOR2x1 in `regfile` and `input` | r25 |
| wires of the change (half perimeter of each net's box) | 961 um | r25 |
| setup slack of the new paths at SS: read data bit 0, into the response registers, at the response ports | +54.6 ps; +422.5 / +538.3 ps (read / write); +517.1 / +521.1 ps (`axi_rresp[1]` / `axi_bresp[1]`) | r25 |
| worst setup / hold at the top, release 1.2 / 1.3 (each mode and corner in `runs/r25_release_build.rst`) | setup +54.3 / +53.5 ps (func, SS); hold +3.0 / +4.7 ps (func, FF), +7.3 / +7.4 ps (shift, FF) | r22, r25 |

The ECO of release 1.2, as the sign-off's frozen check and the stages'
reports give it:

| figure | `dac_channel` | `dac_serializer` | run |
|---|---|---|---|
| changed cones (endpoints whose function changed) | 124 word register sign bits | read data bits 0 and 1 | r22 |
| cells added (patch, spare, hold) | 162 (0, 45, 117) | 120 (10, 105, 5) | r22 |
| cells removed, resized, moved | 0, 0, 0 | 12, 0, 0 | r22 |
| nets rerouted | 706 | 89 | r22 |
| spare cells, area | 45, 5.03 um2 (3 clusters) | 105, 11.74 um2 (7 clusters) | r22 |
| power grid stubs on the west rail ends | 230 on M4 | none | r22 |
| power at TT on the workload, r17 / r22 | 20.0 / 20.0 mW | 242.4 / 242.4 mW | r17, r22 |

Paths that touch the SRAMs rest on the SRAM's typical-only timing view, so
their figures are estimates.

## Open items

`signoff/pending` is empty. These weaknesses are known and left as they
are:

* The skew targets are held on mid arrivals, the mean of the early and late
  arrival at each clock pin. Read late against early, the latest partition
  register and the earliest top register were 124.6 ps apart at SS and
  101.2 ps at FF in r17, over the 100 ps; both ECOs kept the clock trees.
  Timing across the levels is judged with the derates by the flat timing
  check, which passes.
* Several margins stay thin: the partition's hold in shift mode at FF
  (+3.8 ps, staging register to word register), the top's hold at FF
  (+4.7 ps, a clk_cfg crossing), and flat hold at FF (+4.9 and +5.9 ps),
  all in r25.
* The partition's static drop is mended in the ECO by power stubs on the
  west rail ends (0.50% in r17, 0.25% in r22); its cause, clock leaf
  buffers of the 64-flop clusters on those rail ends, stays until the next
  layout, and the sign-off's DRC samples windows, so part of the west strip
  where the stubs stand was not checked by the deck (run r19).
* Each shaper input passes an HB3xp67 port buffer at the port and, on 1,715
  inputs, a pad. The port buffer's weak drive on the wire to its register
  took a slew or setup repair buffer on 484 inputs (r16).
* The floorplan check's summary line of the chain count gives the planned
  figures in brackets even where it fails.
* Both ECOs find their changed cones on random patterns (4,096 in release
  1.2, 32,768 in release 1.3), which are no proof, and release 1.3 picks
  the function of read data bit 0 from those patterns too, with the input
  values that no pattern reached set to keep it unate. The sign-off's
  equivalence and RTL checks prove the result.
* The ECO configurations carry the levels' limits and a `[frozen]` table.
  The ECOs' own targets (the changed cones and spare counts of
  `eco/expected.txt`, the committed spare map, no start cell moved, and at
  release 1.3 no cell added and the flow's slew, capacitance and fanout
  limits) are held by the ECO stages, which fail otherwise, not by the
  sign-off command.
* 17 spare flops (12 in the partitions, 5 at the top) still have their
  clock pins tied low, so chip-level clock and scan checks must leave them
  out, as the own checks do. The two that release 1.3 uses are clocked on
  clk_cfg and are in no scan chain: test patterns must treat them as
  unknown sources, mask `axi_rresp[1]` and `axi_bresp[1]`, and be made again
  for release 1.3, since read data bit 0 now captures 1 after a read
  handshake of address 0. Scan observes none of the 18 connected spare
  cells' stuck-at faults. The project has no pattern generator, so none of
  this was run.
* The spare clusters on the west strip (`regfile`, `input`) have no flop,
  inverter or NOR2 left. A further metal-only change that needs a register
  near the AXI or shaper ports would take it from the `read` or a `channel`
  cluster, 200 to 270 um away; at clk_cfg the write response register
  reached its port through a spare buffer over 184 um with 521 ps to spare (r25), but no shaper
  input path at 1,125 MHz could afford that. The partitions' 45 spare cells
  each are all left.

Mutant survivors, which the sign-off's mutant check counts within its bars:
partition survivor 106 and top survivor 92 in r25, the partition's and one of
the top's two of releases 1.1 and 1.2; top survivor 0 of those releases was
proved equivalent by the sign-off's own proof in r25. No mutant of the new
response logic survived; r25's draw held none there, and a second draw in
r24 held one, which the bench caught. None can
be killed by a test, because none changes an output from a start of zeros
under any input sequence. The sign-off's own proof of each stops undecided,
so they stay survivors in its list. Each is proved equal to the RTL by `make
proofs` (`tests/proofs`, runs r14 and r15), which also shows a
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

It makes the sources of releases 1.2 and 1.1, runs the sign-off command's
lock, design, bench, coverage and mutant checks of releases 1.1 and 1.2 at
both levels and of release 1.3 at the top, the partition's flow of release
1.1 from an empty build through global placement and the scan stitch, the
equivalence proof of that netlist against its RTL, the early constraint and
tap checks on both placed levels, and the floorplan check with its
self-test. It took 9.4 minutes on 15 cores on commit 4ff4531, with an empty
HOME and nothing else running.

| command | result |
|---|---|
| `make signoff` | release 1.3: both levels of release 1.1 from an empty build, the ECO of each level to release 1.2, the metal-only change of the top, the hand-off views, the whole sign-off of `dac_channel_eco` and `dac_serializer_metal`, then every own check on the layouts of release 1.3; fails unless both give SIGNOFF PASS and every check passes (49 minutes in r25 with `THREADS=8`) |
| `make signoff-eco` | the same for release 1.2, with both ECO configurations |
| `make signoff-base` | the same for release 1.1, with its own configurations |
| `make release-1.1`, `release-1.2`, `release-1.3` | one release's layouts and hand-off views, each from the one before |
| `make release-sources` | the sources of releases 1.2 and 1.1 in `build/release`, from `rtl/`, `tb/`, `model/` and the reverse patches, each copy with the cases of its own model |
| `make LEVEL=dac_channel eco` | the partition's ECO of release 1.2: its synthesis, the start check against r17, the changed cones, the ECO stages, GDS and views under `build/dac_channel/eco` |
| `make LEVEL=dac_serializer eco` | the top's ECO of release 1.2, after the partition's, under `build/dac_serializer/eco` |
| `make LEVEL=dac_serializer metal` | release 1.3: the synthesis of `rtl/`, the start check against r22, the changed cones, the spare map (which must equal `eco/spare_map.txt`), the metal stage, GDS and parasitics under `build/dac_serializer/metal` |
| `make LEVEL=dac_serializer metal-map-update` | the derived spare map copied to `eco/spare_map.txt`, after a change of the cones |
| `make eco-handoff`, `make metal-handoff` | the top's views, the pin orders and the DAC timing view of release 1.2 or 1.3 |
| `make eco-checks`, `make metal-checks` | the own checks on the layouts of release 1.2 or 1.3 |
| `make eco-expected-selftest` | the ECO stages' checks of changed cones, spare cells and the spare map, on bad copies |
| `make handoff` | release 1.1's layouts and views, the pin orders and the DAC timing view |
| `make LEVEL=dac_channel finish views` | the partition of release 1.1 to GDS, with its LEF, Liberty (SS, TT, FF and shift mode), SPEF, netlist and SDC under `build/dac_channel/views` |
| `make LEVEL=dac_serializer finish` | the top of release 1.1 to GDS with the partitions as macros, building the partition first |
| `make checks` | the project's own checks of the targets that sign-off does not measure, on release 1.1's databases |
| `make checks-selftest` | each own check run on a bad input, passing only when the check fails |
| `make cell-counts` | each level's placed cells by origin |
| `make cases` | the test cases, regenerated by the reference model |
| `make proofs` | the formal proofs that the surviving mutants change no output, and of the word staging hold exception (about 12 minutes) |
| `signoff run signoff/dac_serializer_metal.toml` | the whole sign-off of the top of release 1.3 (34 minutes in r26) |
| `signoff run signoff/dac_channel_eco.toml` | the whole sign-off of the partition of releases 1.2 and 1.3 (4 minutes in r26) |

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
| `rtl/` | SystemVerilog of release 1.3, one module a file; `dac_pkg.sv` holds `DELAY_DEPTH` |
| `eco/` | the reverse patches to releases 1.2 and 1.1, the fingerprints of the starts (r17, r22), the expected changes and the spare map of release 1.3 |
| `designs/` | the design files of releases 1.1 and 1.2, which name their copies in `build/release`; `design.json` is release 1.3's |
| `tb/` | the top and partition testbenches, the SRAM model |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases of the model, and hand-written bad inputs of the own checks |
| `tests/proofs/` | the proofs of the surviving mutants and of the staging hold exception |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout scripts, one a stage, and the settings of each level; `eco*.tcl`, `eco_cones.py`, `spares.tcl` and `eco_grid.tcl` make the ECO of release 1.2, `eco_spares.py`, `metal.tcl` and `metal_finish.tcl` the metal-only change of release 1.3 |
| `tools/` | the make include, synthesis script and notes of the tools |
| `signoff/` | the sign-off configurations, the specification's limits (locked copies) and the open items |
| `scripts/`, `mk/` | the project's own checks and the CI targets |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification, interface, integration notes and review table |
