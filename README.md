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

![Routed top level with the four partitions on the east edge, run r15](runs/images/r15_dac_serializer.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the hand-off in
[doc/integration.rst](doc/integration.rst), and the review findings with
their covering tests in [doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are signed off: the whole sign-off of run r15, made by `make
signoff` from a clean checkout of commit 729cbbd, gives SIGNOFF PASS for
the partition `dac_channel` and for the top `dac_serializer`, with timing
at every corner of both modes, gate simulations, DRC, LVS and static drop
included. One target of the specification that the project's own checks
measure is missed, the clk_tx skew across the levels (Open items), so `make
signoff` still fails at its last step. The RTL is frozen at commit 1e56ac4;
later changes to it need a reason from a report, a review or a failing test.

Each figure names the run that made it, and `runs/runs.rst` gives the
commit of each run. Every figure of r15 comes from that one run at commit
729cbbd: the whole sign-off of both levels with `--record` and the
project's own checks, on the layouts that `make signoff` built from a clean
checkout. Later commits change the documents, the records and the mutant
proofs only.

| target (specification) | limit | `dac_channel` | `dac_serializer` | run |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | 0 ps | +51.0 ps | +33.4 ps | r15 |
| hold at SS, TT and FF, 8 ps uncertainty, both modes | 0 ps | +12.4 ps (FF) | +4.5 ps (FF, at an SRAM input) | r15 |
| flat timing across the levels, both modes, setup at SS, hold at SS and FF | 0 ps | | setup +35.7 ps; hold +31.0 / +6.0 ps func SS / FF, +28.1 / +8.7 ps shift SS / FF | r15 |
| SLVT share of cells | 35% | 5.2% | 25.5% | r15 |
| partition utilization, outline (goal 9,750 um2) | 56% | 55.3%, 9,741.8 um2 | | r15 |
| channels between partitions | 12 um | | 10.8 um | r15 |
| skew within a partition (clk_tx, clk_dac) | 80 ps | 60.2 ps, 2.8 ps | | r15 |
| clk_tx skew across the levels, SS / FF | 100 ps | | 177.0 / 131.2 ps (miss) | r15 |
| skew at crossing flop pairs, clk_cfg and clk_dac against clk_tx | 100 ps | | 79.3 ps, -19.7 ps | r15 |
| clk_tx insertion to top flops | 350 ps | | 341.1 ps | r15 |
| clk_tx insertion to partition flops | 595 ps | 459.8 ps | | r15 |
| clk_cfg insertion | 420 ps | | 258.2 ps | r15 |
| clk_dac insertion | 714 ps | 440.9 ps | | r15 |
| word clock spread at the four `dac<n>_clk` pins, SS / FF | 50 ps | | 3.2 / 2.8 ps | r15 |
| static IR drop per rail (0.5% partition, 2.5% top) | 3% | 0.31% | 2.35% | r15 |
| DAC timing at the pins, hold and setup margin, worst channel and corner | 250 ps, 1.6 ns | | 656.9 ps, 923.7 ps | r15 |
| hold cells on a shaper input | 1 | | at most 1 (2,046 on 2,048 inputs) | r15 |
| cycles per block, samples per block | 64, 1,984 | | 64, 1,984 | r15 |
| latency of a block's first entry, worst word phase | 84 cycles | | 83 cycles | r15 |
| divider phases after every reset and resync, words aligned | pass | | pass | r15 |
| scan shift through every chain | pass | 8 chains | 40 chains | r15 |
| placed cells (specification, Sizes) | 35,400 / 44,200 | 35,302 | 44,410 | r15 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | r15 |

Paths that touch the SRAMs rest on the SRAM's typical-only timing view, so
their figures are estimates. The top's worst hold slack at FF is one of
them.

## Open items

One miss stands in `signoff/pending`, with its figures and cause:

* The clk_tx spread across the levels, 177.0 ps at SS and 131.2 ps at FF
  against 100 (r15). The shaper input registers land at 252 ps, ahead of
  the top's other registers so that one hold cell covers each input, and
  the partitions' word staging registers at 429 ps, since they wait for the
  word register behind its divider and the partition branch reaches the
  partition pins about 50 ps later than the budget. With the top's
  registers held within their 350 ps insertion, the two ends can't be
  brought within 100 ps. Six rebuilds of the trees (runs r07 to r11 and
  r13) did not close it; the best figures, 143.1 and 111.9 ps (r12), came
  with the top's insertion at 372.3 ps, over its limit. The budget's review
  (doc/design_review.rst, B1 to B12) had not accepted it.

Mutant survivors, which the sign-off's mutant check counts within its bars
(one in the partition and two at the top in r15). None can be killed by a
test, because none changes an output from a start of zeros under any input
sequence. The sign-off's own proof of each stops undecided, so they stay
survivors in its list. Each is proved equal to the RTL by `make proofs`
(`tests/proofs`, runs r14 and r15), which also shows a counterexample for
one bad variant of each:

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

Release 1.0 is commit bccaf6f (run r12). Its whole sign-off under the
release bars gave SIGNOFF PASS for the partition and SIGNOFF FAIL for the
top on three ports without a port buffer, and five own checks failed. The
release bars compare the main figures with the record of run r11.

Run r15 at commit 729cbbd is the first in which both levels pass the whole
sign-off. It ran with `--record`, not under the release bars, because the
flow changes of r13 had moved the figures beyond the 2% band of the r11
record (the top's setup slack from +79.2 to +33.4 ps). The record it wrote
is committed in `runs/signoff.csv`, and a `--release` run compares with it.
No `--release` run was made on these layouts.

| level | verdict, r15 |
|---|---|
| `dac_channel` | SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record |
| `dac_serializer` | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the partition's flow from an empty build through
global placement and the scan stitch, the equivalence proof of that
netlist against the RTL, the early constraint and tap checks on both
placed levels, and the floorplan check with its self-test. It takes about
14 minutes on 15 cores.

| command | result |
|---|---|
| `make signoff` | both levels from an empty build to GDS and views, the whole sign-off of each, then every own check; fails unless both give SIGNOFF PASS and every check passes |
| `make handoff` | both levels' layouts and views, the pin orders and the DAC timing view (listed in the integration notes) |
| `make LEVEL=dac_channel finish views` | the partition to GDS, with its LEF, Liberty (SS, TT, FF and shift mode), SPEF, netlist and SDC under `build/dac_channel/views` |
| `make LEVEL=dac_serializer finish` | the top to GDS with the partitions as macros, building the partition first |
| `make checks` | the project's own checks of the targets that sign-off does not measure, on the final databases |
| `make checks-selftest` | each own check run on a bad input, passing only when the check fails |
| `make cell-counts` | each level's placed cells by origin |
| `make cases` | the test cases, regenerated by the reference model |
| `make proofs` | the formal proofs that the two surviving mutants change no output (about 12 minutes) |
| `signoff run signoff/dac_channel.toml` | the whole sign-off of the partition (about 15 minutes) |
| `signoff run signoff/dac_serializer.toml` | the whole sign-off of the top (about 75 minutes) |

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
the scan simulation), SymbiYosys (the mutant proofs) and Python 3 are also
used. The kit is ASAP7, read from
`$FLOW_HOME/platforms/asap7`; no kit file is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `dac_pkg.sv` holds `DELAY_DEPTH` |
| `tb/` | the top and partition testbenches, the SRAM model |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases of the model, and hand-written bad inputs of the own checks |
| `tests/proofs/` | the proofs of the surviving mutants |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout scripts, one a stage, and the settings of each level |
| `tools/` | the make include, synthesis script and notes of the tools |
| `signoff/` | the sign-off configurations, the specification's limits (locked copies) and the open items |
| `scripts/`, `mk/` | the project's own checks and the CI targets |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification, interface, integration notes and review table |
