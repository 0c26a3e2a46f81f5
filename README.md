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

![Routed top level with the four partitions on the east edge, run r06](runs/images/r06_dac_serializer.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the hand-off in
[doc/integration.rst](doc/integration.rst), and the review findings with
their covering tests in [doc/design_review.rst](doc/design_review.rst).

## Status

The partition `dac_channel` is signed off: its whole sign-off run gives
SIGNOFF PASS (run r04). The top `dac_serializer` is routed to GDS with the
partitions as macros but not signed off; its open items are listed below
and in `signoff/pending`. The RTL is frozen at commit 1e56ac4: later changes
to it need a reason from a report, a review or a failing test.

Each figure names the run that made it; `runs/runs.rst` gives the commit
of each run, and the records beside it give the report lines.

| target (specification) | limit | `dac_channel` | `dac_serializer` | run |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | 0 ps | +38.0 ps | +5.8 ps | r04, r06 |
| hold at SS and FF, 8 ps uncertainty | 0 ps | +7.1 ps | -31.5 ps func FF (miss), +13.7 ps func SS, -19.5 ps shift FF | r04, r06 |
| SLVT share of cells | 35% | 2.2% | 29.2% | r06 |
| partition utilization | 56% | 55.5% | | r06 |
| channels between partitions | 12 um | | 10.8 um | r06 |
| skew within a partition (clk_tx, clk_dac) | 80 ps | 39.2 ps, 3.7 ps | | r06 |
| clk_tx skew across the levels, SS / FF | 100 ps | | 165.6 / 104.7 ps (miss) | r06 |
| skew at crossing flop pairs (clk_cfg, clk_dac against clk_tx) | 100 ps | | 50.6 ps, 11.2 ps | r06 |
| clk_tx insertion to top flops | 350 ps | | 394.1 ps (miss) | r06 |
| clk_tx insertion to partition flops | 595 ps | 534.2 ps | | r06 |
| clk_cfg insertion | 420 ps | | 336.5 ps | r06 |
| clk_dac insertion | 714 ps | 524.9 ps | | r06 |
| word clock spread at the four `dac<n>_clk` pins, SS / FF | 50 ps | | 7.6 / 6.7 ps | r06 |
| static IR drop per rail (0.5% partition, 2.5% top) | 3% | 0.41% | 2.29% | r04, r06 |
| cycles per block, samples per block | 64, 1,984 | | 64, 1,984 | r05 |
| latency of a block's first entry, worst word phase | 84 cycles | | 83 cycles | r05 |
| divider phases after every reset and resync, words aligned | pass | | pass | r06 |
| scan shift through every chain | pass | 8 chains | 40 chains | r06 |
| whole sign-off | SIGNOFF PASS | PASS | FAIL | r04, r05 |
| synthesized cells (estimate) | 25,000 / 19,000 | 29,979 | 17,683 | r01, r05 |

The partition's figures are from its whole sign-off run r04 (commit
c892fa5) and the own checks of r06 on the same layout. The top's figures are
from the sign-off timing, electrical and IR checks and the own checks on
the top rebuilt at commit b39e4f1 (r06), and from the whole sign-off run
r05, made on a working state of the flow that no commit rebuilds. Paths that touch the SRAMs rest on the SRAM's typical-only
timing view, so their figures are estimates.

## Open items

The top is not signed off. These stand in `signoff/pending` with their
figures and causes:

* Clock insertion to the top's flops (394.1 ps against 350) and the clk_tx
  skew across the levels (165.6 ps against 100) fail together: the
  partition's flops sit 170 to 210 ps behind its clk_tx pin, so a faster
  top tree leaves the partitions' input registers too far behind the read
  registers that feed them.
* Hold into the partitions at FF (-31.5 ps, 361 endpoints) and TT, and
  output hold of `axi_rdata` in shift mode (-19.5 ps at FF), from the
  sign-off timing of r06.
* Three AXI inputs without a port buffer, and two hold cells 5 ps over the
  slew limit (r06).
* Gate simulations of the top, which failed in r05 on assertions that fired
  before the resets had acted; the bench was corrected, and no whole run has
  repeated them.
* Flat timing across the levels, which fails on port paths only.
* The top holds 44,040 placed cells against its planned 19,000 (3,972 DAC
  port buffers and about 6,000 hold cells among them).

Both levels' sizes are off their estimates: the partition synthesizes to
29,979 cells against 25,000 at the nearest delay-line depth (run r01), and
the top places 44,040 cells. No function was cut or added to move either.

Mutant survivors, each with the bars met: 106 in the partition (a redundant
flush term in the gearbox's row accept, which no output can show) and 92 at
the top (the resync request's reset value; a resync of partitions that are
already in phase changes nothing).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the partition's flow from an empty build through
global placement and the scan stitch, the equivalence proof of that
netlist against the RTL, the early constraint and tap checks on both
placed levels, and the floorplan check with its self-test. It takes about
nine minutes on 15 cores.

| command | result |
|---|---|
| `make LEVEL=dac_channel finish views` | the partition to GDS, with its LEF, Liberty (slow, typical, fast), SPEF, netlist and SDC under `build/dac_channel/views` |
| `make LEVEL=dac_serializer finish handoff` | the top to GDS with the partitions as macros (building the partition first), and its views under `build/dac_serializer/views` |
| `make checks` | the project's own checks of the targets that sign-off does not measure, on the final databases |
| `make checks-selftest` | each own check run on a bad input, passing only when the check fails |
| `make cases` | the test cases, regenerated by the reference model |
| `signoff run signoff/dac_channel.toml` | the whole sign-off of the partition (about 12 minutes) |
| `signoff run signoff/dac_serializer.toml` | the whole sign-off of the top, after the partition's has passed |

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
