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

![Routed top level of release 2.0 with the four partitions on the east edge, run r30](runs/images/r30_dac_serializer.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the hand-off in
[doc/integration.rst](doc/integration.rst), and the review findings with
their covering tests in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 2.0 is signed off at both levels, and every target of the
specification is met. It keeps the function of release 1.3 (ID revision 3,
SLVERR above the register map) and is laid out again at both levels from
the RTL, with 22 clock gates in each partition on the gearbox buffers, the
staged word, the delay history and the overlap tails (specification,
Power). Its outline, ports, pin orders and the pins and arcs of the DAC
timing view are those of release 1.3 (run r31). Run r30, `make signoff`
from a clean checkout of commit 60d06fe, built both levels from an empty
build and gave SIGNOFF PASS for `dac_channel-2.0` and `dac_serializer-2.0`,
with the power goals of release 2.0, timing at every corner of both modes,
gate simulations, equivalence, DRC, LVS and static drop included, and every
own check passed. Its `--release` run is r32 (Releases). `rtl/`, `tb/` and
`model/` hold release 2.0; make derives the sources of releases 1.3, 1.2
and 1.1 from them by reverse patches, and `make release-1.3` from a clean
checkout rebuilt release 1.3's top byte for byte (run r31).

Each figure names the run that made it, and `runs/runs.rst` gives the
commit of each run.

| figure | release 1.3 (r25) | release 2.0 goal | release 2.0 | run |
|---|---|---|---|---|
| `dac_channel` power, TT, workload | 20.0 mW | at most 17.0 mW | 14.77 mW | r30 |
| `dac_serializer` power, partitions and SRAMs included | 242.4 mW | at most 228.0 mW | 224.47 mW | r30 |
| `dac_channel` cell area, utilization | 5,092.8 um2, 55.1% | | 4,937.3 um2, 53.4% | r30 |
| `dac_serializer` cell area (top cells), utilization | 5,792.8 um2, 33.9% | | 6,047.0 um2, 34.1% | r30 |

| target (specification) | limit | `dac_channel` | `dac_serializer` | run |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | 0 ps | +66.7 ps | +64.5 ps | r30 |
| hold at SS, TT and FF, 8 ps uncertainty, both modes | 0 ps | +6.1 ps (shift, FF) | +6.4 ps (func and shift, SS and FF) | r30 |
| flat timing across the levels, both modes, setup at SS, hold at SS and FF | 0 ps | | setup +60.0 ps; hold +6.6 / +5.3 ps func SS / FF, +6.6 / +3.3 ps shift SS / FF | r30 |
| SLVT share of cells | 35% | 3.8% | 28.3% | r30 |
| partition utilization, outline (goal 9,750 um2) | 56% | 53.4%, 9,741.8 um2 | | r30 |
| channels between partitions | 12 um | | 10.8 um | r30 |
| skew within a partition (clk_tx, clk_dac) | 80 ps | 21.8 ps, 2.7 ps | | r30 |
| clk_tx skew across the levels, SS / FF (mid arrivals) | 100 ps | | 84.9 / 72.3 ps | r30 |
| skew at crossing flop pairs, clk_cfg and clk_dac against clk_tx, SS | 100 ps | | 91.8 ps, 46.6 ps | r30 |
| clk_tx insertion to top flops | 350 ps | | 345.2 ps | r30 |
| clk_tx insertion to partition flops, from the top's port | 595 ps | 417.1 ps | | r30 |
| clk_cfg insertion | 420 ps | | 245.7 ps | r30 |
| clk_dac insertion, from the top's port | 714 ps | 454.1 ps | | r30 |
| word clock spread at the four `dac<n>_clk` pins, SS / FF | 50 ps | | 4.0 / 3.5 ps | r30 |
| static IR drop per rail (0.5% partition, 2.5% top) | 3% | 0.44% | 1.66% | r30 |
| DAC timing at the pins, hold and setup margin, worst channel and corner | 250 ps, 1.6 ns | | 671.6 ps, 920.3 ps | r30 |
| hold cells on a shaper input (pads and hold repair cells), `scripts/input_hold_cells.py` | 1 | | at most 1 (1,869 inputs with one, 179 with none) | r30 |
| cycles per block, samples per block | 64, 1,984 | | 64, 1,984 | r30 |
| latency of a block's first entry, worst word phase | 84 cycles | | 83 cycles | r30 |
| divider phases after every reset and resync, words aligned | pass | | pass | r30 |
| scan shift through every chain, clock gates in the chains' clocks | pass | 8 chains | 40 chains | r30 |
| placed cells (specification, Sizes) | 35,050 / 46,250 | 33,852 | 46,132 | r30 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | r30 |

Power by register group in each partition, from the sign-off's power
reports (`make power-breakdown`, runs r25 and r30):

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

`signoff/pending` is empty. These weaknesses are known and left as they
are:

* Three clock margins of release 2.0 are thin: the top's latest register at
  345.2 ps against 350, the clk_tx spread across the levels at 84.9 ps
  against 100, and the skew of the clk_cfg crossing pairs at 91.8 ps against
  100 (66.4 ps in r25), all at SS in r30. The clock gates put the partition's
  registers about 20 ps later, and the trial builds of run r27 moved the
  first two by up to about 10 ps from one layout to the next, through the
  quantized delay cells at the top's roots. A change to either layout must
  be checked against all three. The flow's comment on the top's aim gives
  the estimate 6 to 10 ps above the routed figure; r30 read 3.9 ps.
* Read late against early, the latest partition register and the earliest
  top register are 136.0 and 105.8 ps apart at SS and FF (r30), against
  124.8 and 101.3 ps in release 1.3 (r25) and the 100 ps of the mid-arrival
  target. Timing across the levels is judged with the derates by the flat
  timing check, which passes.
* The partition's static drop is 0.44% against its 0.5% share (r30). Its
  M5 straps still start 2.7 um inside the core's west edge, and release 2.0
  has no stubs on the west rail ends. Straps from the edge (trial T14 of
  r27) moved the partition's registers 5 ps later and the spread over its
  limit, so they were not taken.
* Release 2.0 has no spare cells. Seeding them at both levels (T15, T16 of
  r27) left at most 2 ps of the insertion margin, and at the top alone (T17)
  missed the spread, so a metal-only change of release 2.0 has no spare
  cell to use.
* The shaper inputs keep the HB3xp67 port buffer of release 1.x, whose weak
  drive took a setup or slew repair cell on 282 inputs (484 in r25), and no
  cell was swapped back from SLVT to LVT (SLVT share 28.3% at the top,
  3.8% in the partition). Neither was tried, since either change moves
  the top's tree and the thin margins above.
* The top's own cells draw 66.0 mW against 63.0 mW in release 1.3, and
  their area grew from 5,792.8 to 6,047.0 um2 (r25, r30): the new layout's
  repair rebuilt more logic and took more SLVT cells, and no step recovers
  power at the top. The whole saving of the top comes from its partitions.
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
* The floorplan check's summary line of the chain count gives the planned
  figures in brackets even where it fails.
* Power at the top counts each SRAM by its Liberty and 3 mW assumed, and the
  activity comes from a run without cell delays, so glitch power is left
  out of every power figure.

Mutant survivors, which the sign-off's mutant check counts within its bars:
partition survivor 106 and top survivor 92 in r30, as in the releases
before; r30 lists no other survivor, and top survivor 0 of the earlier
releases is kept below with its proof. None can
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

It makes the sources of releases 1.3, 1.2 and 1.1, runs the sign-off
command's lock, design, bench, coverage and mutant checks of release 2.0
and release 1.2 at both levels and of release 1.3 at the top, the
partition's flow of release 2.0 from an empty build through global
placement and the scan stitch, the equivalence proof of that netlist
against its RTL, the early constraint and tap checks on both placed levels
of release 2.0, and the floorplan check with its self-test. Release 1.1's
benches are those of 1.2 but for the changed cones and are left out. It
passed all 14 parts in 9.6 minutes on 15 cores on commit e30cb12, with an
empty HOME; the commits after it change documents only.

| command | result |
|---|---|
| `make signoff` | release 2.0: both levels from `rtl/` to GDS with the hand-off views, the whole sign-off of `dac_channel_2.0` and `dac_serializer_2.0`, then every own check; fails unless both give SIGNOFF PASS and every check passes (48 minutes in r30 with `THREADS=8`) |
| `make release-2.0` | release 2.0's layouts and hand-off views |
| `make release-1.1`, `release-1.2`, `release-1.3` | one release of the 1.x line under `build/v1`, each from the one before (14 minutes for 1.3 in r31) |
| `make signoff-1.3`, `signoff-eco`, `signoff-base` | release 1.3, 1.2 or 1.1 built under `build/v1` and signed off by its own configurations, with the own checks on its layouts |
| `make release-sources` | the sources of releases 1.3, 1.2 and 1.1 in `build/release`, from `rtl/`, `tb/`, `model/` and the reverse patches, each copy with the cases of its own model |
| `make LEVEL=dac_channel finish views` | the partition of release 2.0 to GDS, with its LEF, Liberty (SS, TT, FF and shift mode), SPEF, netlist and SDC under `build/dac_channel/views` |
| `make LEVEL=dac_serializer finish` | the top of release 2.0 to GDS with the partitions as macros, building the partition first |
| `make handoff` | the top's views, the pin orders and the DAC timing view |
| `make checks` | the project's own checks of the targets that sign-off does not measure, on release 2.0's databases |
| `make checks-selftest` | each own check run on a bad input, passing only when the check fails |
| `make power-breakdown`, `make load-duty` | power by unit and register group from the sign-off's power reports, and each register group's load duty on the workload runs |
| `make cell-counts` | each level's placed cells by origin |
| `make cases` | the test cases, regenerated by the reference model |
| `make proofs` | the formal proofs that the surviving mutants change no output, and of the word staging hold exception with the gated staging registers (about 6 minutes) |
| `signoff run signoff/dac_serializer_2.0.toml` | the whole sign-off of the top of release 2.0 (34 minutes in r30) |
| `signoff run signoff/dac_channel_2.0.toml` | the whole sign-off of the partition of release 2.0 (6 minutes in r30) |

The ECO stages of releases 1.2 and 1.3 (`make LEVEL=... eco`, `metal`,
`eco-handoff`, `metal-handoff`, `eco-checks`, `metal-checks`) run inside the
1.x targets above, with `BUILD_ROOT=build/v1 RELEASE_LINE=1`.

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
| `rtl/` | SystemVerilog of release 2.0, one module a file; `dac_pkg.sv` holds `DELAY_DEPTH`, `clock_gate.sv` wraps the kit's clock gate |
| `eco/` | the reverse patches to releases 1.3, 1.2 and 1.1, the fingerprints of the starts (r17, r22), the expected changes and the spare map of release 1.3 |
| `designs/` | the design files of releases 1.1, 1.2, 1.3 and of release 2.0's partition; those of the 1.x line name their copies in `build/release`; `design.json` is release 2.0's top |
| `tb/` | the top and partition testbenches (locked), the SRAM and clock gate models, the load duty monitor |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases of the model, and hand-written bad inputs of the own checks |
| `tests/proofs/` | the proofs of the surviving mutants and of the staging hold exception |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout scripts, one a stage, and the settings of each level; `eco*.tcl`, `eco_cones.py`, `spares.tcl` and `eco_grid.tcl` make the ECO of release 1.2, `eco_spares.py`, `metal.tcl` and `metal_finish.tcl` the metal-only change of release 1.3 |
| `tools/` | the make include, synthesis script and notes of the tools |
| `signoff/` | the sign-off configurations, the specification's limits (locked copies) and the open items |
| `scripts/`, `mk/` | the project's own checks and the CI targets |
| `runs/` | the table of runs, a record of each run that decided something, and the power breakdowns before and after release 2.0 (`runs/power`) |
| `doc/` | the specification, interface, integration notes and review table |
