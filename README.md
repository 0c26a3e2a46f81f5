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

![Routed top level with the four partitions on the east edge, release 1.0, run r12](runs/images/r12_dac_serializer.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the hand-off in
[doc/integration.rst](doc/integration.rst), and the review findings with
their covering tests in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Release 1.0 is commit bccaf6f (run r12): its
whole sign-off under the release bars gives SIGNOFF PASS for the partition
`dac_channel` and SIGNOFF FAIL for the top `dac_serializer` on one item,
three ports (`tx_rst_n`, `cfg_rst_n`, `scan_in[7]`) that meet a register's
reset or scan input without a port buffer. Every other check of the top
passes, timing at every corner of both modes included. Five targets of the
specification that the project's own checks measure are missed as well
(Open items), so `make signoff` fails. The RTL is frozen at commit 1e56ac4;
later changes to it need a reason from a report, a review or a failing test.

Each figure names the run that made it, and `runs/runs.rst` gives the
commit of each run. Every figure of r12 comes from the release run at
commit bccaf6f: the whole sign-off of both levels under the release bars
and the project's own checks, on the layouts that `make signoff` built from
a clean checkout.

| target (specification) | limit | `dac_channel` | `dac_serializer` | run |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | 0 ps | +37.8 ps | +92.7 ps | r12 |
| hold at SS, TT and FF, 8 ps uncertainty, both modes | 0 ps | +13.5 ps (func FF) | +1.1 ps (func FF), +1.4 ps (shift FF) | r12 |
| flat timing across the levels, both modes, setup at SS, hold at SS and FF | 0 ps | | setup +43.3 ps; hold +20.8 / +3.0 ps func SS / FF, +7.2 / -5.2 ps shift SS / FF (miss) | r12 |
| SLVT share of cells | 35% | 5.0% | 23.6% | r12 |
| partition utilization, outline (goal 9,750 um2) | 56% | 55.3%, 9,741.8 um2 | | r12 |
| channels between partitions | 12 um | | 10.8 um | r12 |
| skew within a partition (clk_tx, clk_dac) | 80 ps | 58.7 ps, 2.7 ps | | r12 |
| clk_tx skew across the levels, SS / FF | 100 ps | | 143.1 / 111.9 ps (miss) | r12 |
| skew at crossing flop pairs, clk_cfg and clk_dac against clk_tx | 100 ps | | 113.8 ps (miss), -18.0 ps | r12 |
| clk_tx insertion to top flops | 350 ps | | 372.3 ps (miss; 345.5 ps in r11) | r12 |
| clk_tx insertion to partition flops | 595 ps | 459.7 ps | | r12 |
| clk_cfg insertion | 420 ps | | 253.6 ps | r12 |
| clk_dac insertion | 714 ps | 441.5 ps | | r12 |
| word clock spread at the four `dac<n>_clk` pins, SS / FF | 50 ps | | 5.7 / 4.4 ps | r12 |
| static IR drop per rail (0.5% partition, 2.5% top) | 3% | 0.32% | 2.34% | r12 |
| DAC timing at the pins, hold and setup margin, worst channel and corner | 250 ps, 1.6 ns | | 665.8 ps, 920.1 ps | r12 |
| hold cells on a shaper input | 1 | | 2 on 110 of 2,048 inputs (miss) | r12 |
| cycles per block, samples per block | 64, 1,984 | | 64, 1,984 | r12 |
| latency of a block's first entry, worst word phase | 84 cycles | | 83 cycles | r12 |
| divider phases after every reset and resync, words aligned | pass | | pass | r12 |
| scan shift through every chain | pass | 8 chains | 40 chains | r12 |
| placed cells (specification, Sizes) | 35,400 / 44,200 | 35,372 | 44,189 | r12 |
| whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | FAIL (electrical: three ports without a port buffer) | r12 |

Paths that touch the SRAMs rest on the SRAM's typical-only timing view, so
their figures are estimates.

## Open items

These stand in `signoff/pending` with their figures and causes, all from
the released layouts (run r12):

* Three ports of the top without a port buffer (sign-off, electrical):
  `tx_rst_n` and `cfg_rst_n` drive the reset pins of their synchronizers,
  and `scan_in[7]` the scan input of its chain's first flop, directly. The
  flow's rule buffers a port that meets logic or an inverter, not one that
  meets a register's reset or scan pin; in r11, repair buffers stood there
  by chance. The rule must count those pins as logic, and the top be
  released again.

* The clk_tx spread across the levels, 143.1 ps at SS and 111.9 ps at FF
  against 100. The partition branch reaches the partition pins about 50 ps
  later than the budget, the word staging registers wait for the word
  register behind its divider, and the shaper input registers lead the
  top's other registers so that one hold cell covers each input. Five
  rebuilds of the trees (runs r07 to r11) did not close it; the budget's
  review (doc/design_review.rst, B1 to B12) had not accepted it.
* The top's clk_tx insertion, 372.3 ps against 350, and the clk_cfg to
  clk_tx crossing pairs, up to 113.8 ps against 100. Both passed in r11
  (345.5 ps, 75.2 ps); the release's added port buffers moved the placement
  and the core tree landed about 24 ps later.
* Flat timing in shift mode at FF: the four `dac<n>_clk` outputs miss hold
  by up to 5.2 ps against the scan clock's mean. The sign-off, which times
  the partitions by their views, passes them.
* 110 of the 2,048 `in_data` inputs have two hold cells, against one.

The figures of the specification's SRAM paths rest on a typical-only view
and are estimates.

Mutant survivors, which the sign-off's mutant check counts within its bars.
Neither can be killed by a test, because neither changes an output from a
start of zeros under any input sequence. The sign-off's own proof of each
stops undecided, so both stay survivors in its list. Both are proved equal
to the RTL by `make proofs` (`tests/proofs`, run r14), which also shows a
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

The sign-off's own proof shows top mutant 0 (the offset saturation compare
against 4 instead of 5) equivalent, so it no longer counts as a survivor.

## Release 1.0

Release 1.0 is commit bccaf6f. From a clean clone of it, `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` ran once (run r12): it built both levels
and their hand-off views from an empty build folder, ran the whole sign-off
of each level under the release bars, which compare the main figures with
the record of run r11, and then every own check. The release bars and the
whole run were one invocation, because `signoff run --release` is itself a
whole run; the record it compares with was written by r11's `--record` run
and committed in bccaf6f.

| level | verdict, release bars |
|---|---|
| `dac_channel` | SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults |
| `dac_serializer` | SIGNOFF FAIL (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults |

The own checks fail on the clk_tx spread across the levels, the top's
insertion and clk_cfg crossing pairs, flat hold in shift mode and the hold
cells of 110 shaper inputs (Open items). Later commits change the
documents, the records and the list of open items only.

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
the scan simulation) and Python 3 are also used. The kit is ASAP7, read from
`$FLOW_HOME/platforms/asap7`; no kit file is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `dac_pkg.sv` holds `DELAY_DEPTH` |
| `tb/` | the top and partition testbenches, the SRAM model |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases of the model, and hand-written bad inputs of the own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout scripts, one a stage, and the settings of each level |
| `tools/` | the make include, synthesis script and notes of the tools |
| `signoff/` | the sign-off configurations, the specification's limits (locked copies) and the open items |
| `scripts/`, `mk/` | the project's own checks and the CI targets |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification, interface, integration notes and review table |
