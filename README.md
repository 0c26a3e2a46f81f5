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

![Routed top level of release 2.1 with the four partitions on the east edge, run r35](runs/images/r35_dac_serializer.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the hand-off in
[doc/integration.rst](doc/integration.rst), and the review findings with
their covering tests in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 2.1 is signed off at both levels, and every target of the
specification is met. One of release 2.1's own clock margins, the spread
across the levels at SS, reads 85.0 ps against 85 and fails its check; it
stands in the pending list. The figures below come from commit 9695106
(runs r35 and r36) and, for release 2.0, from commit 60d06fe (run r30). Release 2.1 keeps the function of
release 2.0 (ID 0x4453_0003) and its outline, ports, pin orders and the
pins and arcs of the DAC timing view, and lays both levels out again with
spare cells (66 in each partition, 110 at the top, each cluster with four
flops) and a clk_tx distribution landed on the extracted routes. Run r35,
`make signoff` from a clean checkout of commit 9695106, built both levels
from an empty build and gave SIGNOFF PASS for `dac_channel-2.1` and
`dac_serializer-2.1`, with release 2.1's power goals, timing at every
corner of both modes, gate simulations, equivalence, DRC, LVS and static
drop included. Every own check passed but `check-clock-skew`, which holds
release 2.1 to its own 85 ps margin on the spread across the levels and read
85.0 ps, so make exited 2 (Open items). Its `--release` run is r36
(Releases). Release 2.0 stays buildable: `make release-2.0` from a clean
checkout of 9695106 gave release 2.0's final layouts byte for byte (run
r34, against clean rebuilds of r30's commit, since r30's own build and its
SHA-256 were not kept).
`rtl/`, `tb/` and `model/` hold release 2.0's function, which 2.1 keeps;
make derives the sources of releases 1.3, 1.2 and 1.1 from them by reverse
patches.

Each figure names the run that made it, and `runs/runs.rst` gives the
commit of each run.

| figure | release 2.0 (r30) | release 2.1 goal | release 2.1 (r35) |
|---|---|---|---|
| `dac_channel` power, TT, workload | 14.77 mW | at most 15.0 mW | 14.78 mW |
| `dac_serializer` power, partitions and SRAMs included | 224.47 mW | at most 225.0 mW | 219.31 mW |
| `dac_serializer` own cells, clock / sequential / combinational | 4.97 / 12.34 / 48.66 mW | | 4.03 / 11.67 / 45.08 mW |
| `dac_channel` cell area, utilization | 4,937.3 um2, 53.4% | | 4,949.2 um2, 53.5% |
| `dac_serializer` cell area (top cells), utilization | 6,047.0 um2, 34.1% | | 5,730.1 um2, 33.9% |
| spare cells, partition / top (tie cells not counted) | none | at least 45 / 105 | 66 / 110 (`make spare-map`) |

Release 2.1's clock margins, from the own checks (`runs/r35_release_21_signoff.rst`):

| figure | limit | release 2.1 margin | release 2.0 (r30) | release 2.1 (r35) |
|---|---|---|---|---|
| top clk_tx insertion, latest register, SS | 350 ps | at most 335 ps | 345.2 ps | 334.2 ps |
| clk_tx spread across the levels, mid arrivals, SS / FF | 100 ps | at most 85 ps | 84.9 / 72.3 ps | 85.0 / 77.4 ps (SS missed, pending) |
| crossing pairs, clk_cfg / clk_dac against clk_tx, SS | 100 ps | at most 85 ps | 91.8 / 46.6 ps | 38.1 / 46.6 ps |
| latest partition register late against earliest top register early, SS / FF | | reported, under 100 ps if possible | 136.0 / 105.8 ps | 134.5 / 109.4 ps (over 100) |
| clock step aims | | none above 335 ps | 351 ps on the estimate | routed landing at 334 ps; the clock step's estimate at 335 + 13 ps |

| target (specification) | limit | `dac_channel` 2.0 (r30) | `dac_serializer` 2.0 (r30) | `dac_channel` 2.1 (r35) | `dac_serializer` 2.1 (r35) |
|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | 0 ps | +66.7 ps | +64.5 ps | +66.3 ps | +78.3 ps |
| hold at SS, TT and FF, 8 ps uncertainty, both modes | 0 ps | +6.1 ps (shift, FF) | +6.4 ps (func and shift, SS and FF) | +6.3 ps (shift, FF) | +6.4 ps (func, FF) |
| flat timing across the levels, both modes, setup at SS, hold at SS and FF | 0 ps | | setup +60.0 ps; hold +6.6 / +5.3 ps func SS / FF, +6.6 / +3.3 ps shift SS / FF |  | setup +63.4 ps; hold +21.4 / +7.8 ps func SS / FF, +21.0 / +3.6 ps shift SS / FF |
| SLVT share of cells | 35% | 3.8% | 28.3% | 4.1% | 29.0% |
| partition utilization, outline (goal 9,750 um2) | 56% | 53.4%, 9,741.8 um2 | | 53.5%, 9,741.8 um2 |  |
| channels between partitions | 12 um | | 10.8 um |  | 10.8 um |
| skew within a partition (clk_tx, clk_dac) | 80 ps | 21.8 ps, 2.7 ps | | 22.1 ps, 2.9 ps |  |
| clk_tx skew across the levels, SS / FF (mid arrivals) | 100 ps | | 84.9 / 72.3 ps |  | 85.0 / 77.4 ps |
| skew at crossing flop pairs, clk_cfg and clk_dac against clk_tx, SS | 100 ps | | 91.8 ps, 46.6 ps |  | 38.1 ps, 46.6 ps |
| clk_tx insertion to top flops | 350 ps | | 345.2 ps |  | 334.2 ps |
| clk_tx insertion to partition flops, from the top's port | 595 ps | 417.1 ps | | 408.4 ps |  |
| clk_cfg insertion | 420 ps | | 245.7 ps |  | 296.1 ps |
| clk_dac insertion, from the top's port | 714 ps | 454.1 ps | | 445.1 ps |  |
| word clock spread at the four `dac<n>_clk` pins, SS / FF | 50 ps | | 4.0 / 3.5 ps |  | 3.5 / 3.0 ps |
| static IR drop per rail (0.5% partition, 2.5% top) | 3% | 0.44% | 1.66% | 0.44% | 1.66% |
| DAC timing at the pins, hold and setup margin, worst channel and corner | 250 ps, 1.6 ns | | 671.6 ps, 920.3 ps | | 670.7 ps, 922.1 ps |
| hold cells on a shaper input (pads and hold repair cells), `scripts/input_hold_cells.py` | 1 | | at most 1 (1,869 inputs with one, 179 with none) |  | at most 1 (2,021 inputs with one, 27 with none) |
| cycles per block, samples per block | 64, 1,984 | | 64, 1,984 |  | 64, 1,984 |
| latency of a block's first entry, worst word phase | 84 cycles | | 83 cycles |  | 83 cycles |
| divider phases after every reset and resync, words aligned | pass | | pass |  | pass |
| scan shift through every chain, clock gates in the chains' clocks | pass | 8 chains | 40 chains | 8 chains | 40 chains |
| placed cells (specification, Sizes) | 35,050 / 46,250 | 33,852 | 46,132 | 33,949 | 46,468 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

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

* Release 2.1's own margin on the clk_tx spread across the levels, 85 ps,
  is missed at SS: run r35 reads 85.0 ps (294.7 to 379.7 ps, mid arrivals),
  and `make signoff` fails its own `check-clock-skew` on it; the
  specification's 100 ps limit is met, and FF reads 77.4 ps. The latest
  partition register, a gated gearbox register, lands one tree level (about
  28 ps) behind the free ones, so the top's registers must lie within
  85 ps of it (from 294.7 ps) and below the 335 ps insertion margin (to
  about 312.5 ps mid), a window of about 17.7 ps; the routed landing leaves
  them 17.7 ps apart, because the earliest leaves are at their slowest
  size. Three structures were tried (run r33): the partition
  tree with the gates nearer its root (hand-built trees, gate hoisting,
  larger gates, gate copies), none earlier at the clock step; the top's
  whole-cell delay steps on the clock step's estimate, which missed the
  routes by -16 to +2 ps; and the routed landing of the top's trees, whose
  best layouts (trials I, J) met the margin at 81.4 and 83.4 ps and whose
  release layout (M) reads 85.0 ps. The next step is a delay cell ahead of
  an early leaf on the routes.
* The top's insertion keeps 0.8 ps of its 335 ps margin (334.2 ps, r35),
  and the clock step still places its whole delay cells on its estimate,
  at 335 ps plus the 13 ps by which the estimate read high in trials A
  and C; the routed landing sets the figure against 334 ps on the extracted
  wires, so the aim that decides is within the margin.
* Read late against early, the latest partition register and the earliest
  top register are 134.5 and 109.4 ps apart at SS and FF (r35; 136.0 and
  105.8 ps in r30), over the 100 ps that release 2.1 aimed at where the
  structure allowed. Timing across the levels is judged with the derates
  by the flat timing check, which passes.
* Not taken from release 2.0's list, each with its trial in run r33: the
  partition's straps from the core's west edge took its static drop from
  0.444% to 0.349% but landed its registers 17.8 ps later (spread 99.1 ps);
  SLVT back to LVT took the top's own power from 60.6 to 58.7 mW with the
  margins met on trial I's layout, but missed setup by 5.5 ps on a path from
  a top input port to `u_input_port.rotate_select[20]` with the median
  spare anchors of trial K, and was left out before its cause was found; the shaper input port cell was not tried (29 inputs
  carry a repair cell behind it in r35, against 282 in r30).
* The register file's spare cluster stands on the mean place of its logic,
  about 30 to 45 um west of most of its cells.
* Placed cells at the top are 46,468 against the plan's 46,250
  (specification, Sizes), with the 115 spare cells; the plan is no limit.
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

It makes the sources of releases 1.3, 1.2 and 1.1, runs the sign-off
command's lock, design, bench, coverage and mutant checks of release 2.1 at
both levels (whose function and benches are release 2.0's, so these stand
for release 2.0's too), of release 1.2 at both levels and of release 1.3 at
the top, the partition's flow of release 2.1 from an empty build through
global placement and the scan stitch, the equivalence proof of that netlist
against its RTL, the early constraint and tap checks on both placed levels
of release 2.1 (the top placed with its spare cells, the partition's layout
with its spare cells behind the top's views), and the floorplan check with
its self-test, which includes a spare flop whose clock is not tied. The
checks of earlier releases that CI keeps are thus the bench, coverage and
mutant checks of releases 1.2 and 1.3; release 1.1's benches are those of
1.2 but for the changed cones and are left out, and the flows of releases
2.0 and 1.x are not run in CI: `make release-2.0` and `make release-1.3`
rebuild them byte for byte (runs r34 and r31). `bash .ci/run` with an empty HOME passed all 14 parts in 10.5 minutes on
15 cores on commit 9695106; the commits after it change documents, records,
the pending list and the clock budget tracer, which CI does not run.

| command | result |
|---|---|
| `make signoff` | release 2.1: both levels from `rtl/` to GDS with the hand-off views, the whole sign-off of `dac_channel_2.1` and `dac_serializer_2.1`, then every own check with release 2.1's clock margins and the spare map; fails unless both give SIGNOFF PASS and every check passes (67 minutes in r35 with `THREADS=8`) |
| `make release-2.1` | release 2.1's layouts and hand-off views, in `build/` |
| `make release-2.0` | release 2.0's layouts and hand-off views, under `build/v2.0`, byte for byte those of r30 (run r34) |
| `make release-1.1`, `release-1.2`, `release-1.3` | one release of the 1.x line under `build/v1`, each from the one before (14 minutes for 1.3 in r31) |
| `make signoff-1.3`, `signoff-eco`, `signoff-base` | release 1.3, 1.2 or 1.1 built under `build/v1` and signed off by its own configurations, with the own checks on its layouts |
| `make release-sources` | the sources of releases 1.3, 1.2 and 1.1 in `build/release`, from `rtl/`, `tb/`, `model/` and the reverse patches, each copy with the cases of its own model |
| `make LEVEL=dac_channel finish views` | the partition of release 2.1 (`RELEASE=2.0` for release 2.0) to GDS, with its LEF, Liberty (SS, TT, FF and shift mode), SPEF, netlist and SDC under `build/dac_channel/views` |
| `make LEVEL=dac_serializer finish` | the top of release 2.1 to GDS with the partitions as macros, building the partition first |
| `make handoff` | the top's views, the pin orders and the DAC timing view |
| `make checks` | the project's own checks of the targets that sign-off does not measure, on release 2.1's databases, with its clock margins (`RELEASE=2.0` and `BUILD_ROOT=build/v2.0` for release 2.0's, against the specification's limits) |
| `make spare-map` | release 2.1's spare map of the final layouts, with the counts by cluster, the kinds, ties and reach checked |
| `make clock-budget` | the clk_tx latency budget, stage by stage, of chosen registers at SS and FF |
| `make checks-selftest` | each own check run on a bad input, passing only when the check fails |
| `make power-breakdown`, `make load-duty` | power by unit and register group from the sign-off's power reports, and each register group's load duty on the workload runs |
| `make cell-counts` | each level's placed cells by origin |
| `make cases` | the test cases, regenerated by the reference model |
| `make proofs` | the formal proofs that the surviving mutants change no output, and of the word staging hold exception with the gated staging registers (about 6 minutes) |
| `signoff run signoff/dac_serializer_2.1.toml` | the whole sign-off of the top of release 2.1 (37 minutes in r36) |
| `signoff run signoff/dac_channel_2.1.toml` | the whole sign-off of the partition of release 2.1 (5 minutes in r36) |
| `signoff run signoff/dac_serializer_2.0.toml`, `dac_channel_2.0.toml` | the same for release 2.0, on `build/v2.0` |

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
| `rtl/` | SystemVerilog of releases 2.0 and 2.1, one module a file; `dac_pkg.sv` holds `DELAY_DEPTH`, `clock_gate.sv` wraps the kit's clock gate |
| `eco/` | the reverse patches to releases 1.3, 1.2 and 1.1, the fingerprints of the starts (r17, r22), the expected changes and the spare map of release 1.3 |
| `designs/` | the design files of releases 1.1, 1.2, 1.3 and of the partition of releases 2.0 and 2.1; those of the 1.x line name their copies in `build/release`; `design.json` is the top of releases 2.0 and 2.1 |
| `tb/` | the top and partition testbenches (locked), the SRAM and clock gate models, the load duty monitor |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases of the model, and hand-written bad inputs of the own checks |
| `tests/proofs/` | the proofs of the surviving mutants and of the staging hold exception |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout scripts, one a stage, and the settings of each level; `eco*.tcl`, `eco_cones.py`, `spares.tcl` and `eco_grid.tcl` make the ECO of release 1.2, `eco_spares.py`, `metal.tcl` and `metal_finish.tcl` the metal-only change of release 1.3; `spares.tcl` also seeds release 2.1's spare cells in the place stage |
| `tools/` | the make include, synthesis script and notes of the tools |
| `signoff/` | the sign-off configurations, the specification's limits (locked copies) and the open items |
| `scripts/`, `mk/` | the project's own checks and the CI targets |
| `runs/` | the table of runs, a record of each run that decided something, the power breakdowns before and after release 2.0 (`runs/power`), and release 2.1's clock budgets, margin table and spare map (`runs/r35`) |
| `doc/` | the specification, interface, integration notes and review table |
