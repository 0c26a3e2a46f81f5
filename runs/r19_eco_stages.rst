r19: the ECO stages of release 1.2 on the rebuilt release 1.1 layouts
=====================================================================

Release 1.2 changes the DAC codes to offset binary and the ID revision to 2
(Engineering change 1.2 in the specification). This run brought up the ECO
stages on the layouts of release 1.1, rebuilt by the unchanged flow, and
judged each step with the sign-off command's ``--only`` groups and the own
checks before the clean-checkout run r20. All builds used 8 threads.

Start
-----

The release commit's sources (``git archive 5dd71e6``) and then this
repository's unchanged flow rebuilt both levels. Both final DEFs have the
SHA-256 of run r17's (``d77251d5...`` for the partition, ``12a0020e...`` for
the top), as do the synthesised netlists and route reports.
``eco/release_1.1.txt`` keeps them, and ``make eco-start`` compares them.

Changed cones
-------------

The first comparison of the two synthesised netlists was by the structure
of each endpoint's cone. It marked 5,406 of the partition's 14,619 endpoints
as changed, because synthesis of the patched RTL restructured logic far from
the change: its estimated slack moved from -16.6 to -81.5 ps and its cell
count from 29,979 to 30,529. The comparison is by simulated values instead:
both netlists run on the same 4,096 random values of registers, macros and
ports. It finds exactly the expected endpoints:

::

   endpoints compared 14619
   endpoints changed 124
   changed 124 u_word_register.word[*]$_DFF_P_/D
   patch u_word_register.word[7]$_DFF_P_/D from cell sublane[0].u_skew_delay_line.staged[7]$_DFFE_PP_ QN

   endpoints compared 19478
   endpoints changed 2
   gates added 10
   layout gates read 13
   changed 2 u_axi_regfile.read_data[*]$_DFFE_PP_/D

In the partition, each sign bit's word register input moves from the
inverter after the staging register's QN to QN itself, so no cell is added.
At the top, ten new gates make read data bits 0 and 1 from 13 gates that the
layout already has, and the sweep removes seven gates of the old cones and
five repair inverters (``rebuffer24615`` and four more) that only they
loaded. ``make eco-expected-selftest`` shows the stage's check fail on a
copy of ``eco/expected.txt`` one cone and one spare cell short.

Shift-mode hold
---------------

The first partition build passed every sign-off group but one:

::

   FAIL  slack   29 of 30 items passed
     fail hold/shift/FF: -0.003224 ns (at least 0), sublane[1].u_skew_delay_line.staged[247]$_DFFE_PP_/QN
          to u_word_register.word[495]$_DFF_P_/D; 9 of 13618 endpoints miss, by 0.006554 ns in all

The patch took the inverter off the sign bits' staging-to-word paths, which
had 1.2 ps in shift mode at FF in r17. The flow saw +13.5 ps there, for two
reasons: the router does not time a scan flop's data pin while the scan
enable is held at 1, which sign-off does, and the stage read the shift
constraints on top of the functional ones, whose hold exception on these
paths then stayed in force. A stage of its own (``eco_hold``) now opens the
database with the shift constraints alone and the scan enable free. It read
-2.2 ps on the same path, and padded the 105 ends under its 5 ps margin with
108 hold cells. Sign-off then gave +3.8 ps in shift mode at FF, where r17
had +1.2 ps, and the partition passed every check but the record, which
needs a ``--record`` run:

::

   SIGNOFF FAIL dac_channel-eco (not signed off): 28 passed; failed: record
   figures: cells_added 153, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 382

Static drop
-----------

The partition's static drop was 3.48 mV on VDD against its 3.5 mV (0.497%)
in r17, against 2.15 mV (0.31%) in r15, both at the west edge. The power grid
is the same in both layouts. The M5 straps start 2.7 um (VSS) and 5.4 um
(VDD) inside the core's west edge, so the VDD rails west of the first VDD
strap are fed from one end only for 5.4 um. Since the clock tree of r16,
which clusters 64 flops under one leaf, BUFx12 clock leaves stand on several
of those rail ends. On the rail at y = 26.19 um, ``clkbuf_leaf_111_clk_tx``
draws about 31 uA (21.9 uW) 1.78 um from the strap. The rail's west end went
from 1.16 to 3.48 mV, so that leaf buffer accounts for about 2.3 mV. The hold
cell at the rail's far end (``hold1085``) is where the drop reads highest,
not its cause; the four hold cells on that rail make about 0.2 mV.

The clock tree and every start cell stay in place in the ECO, so the cause
itself cannot move. The grid can: the stage lays a stub on M4 under the
straps' via stacks from the first VDD strap out to the west end of each
rail whose overhang exceeds half the strap pitch, tied down to the rail by
copies of the strap's own lower vias at most 2.7 um apart. That is 230 stubs
of 5.52 um and 460 ties, and the 331 signal and clock nets within a pitch of
them are routed again. The LEF abstract stays byte-equal. On a trial build
with the same patch and spares, sign-off read 1.72 mV (0.246%) on VDD, at a
clock leaf 1.1 um from the strap, and the five hottest rails fell from 3.48,
3.00, 2.97, 2.66 and 2.63 mV to 1.64, 1.72, 1.43, 1.43 and 1.34 mV. Sign-off's
DRC passed on two draws of its windows, which left about 10 um of the west
strip's height unsampled; one rule that the first version of the stubs broke
(V4.M4.EN.1, 230 markers) was run over the whole die and shows none. VSS,
whose overhang is 2.6 um, and the east VDD overhang (0.65 mV) are left as
they are.

Own checks
----------

The clock and flat timing checks first failed on the 19 spare flops, whose
clock pins a tie cell holds. Such pins are now counted apart, and every own
check passes on the layouts of release 1.2.

Benches
-------

The patched benches fail on the release 1.1 RTL at both levels (every run),
for example:

::

   ERROR workload time 17000 ns cycle 19: dac_data: 124 of 124 codes differ (block -1 word 0, word_phase 0),
         first at sub-lane 0 sample 0: seen 00 expected 80
   ERROR axi time 29000 ns cycle 33: read data 44530001, expected 44530002

On the patched RTL all 4 partition runs and all 10 top runs pass, with line
and branch coverage as in release 1.1 and every mutant in the new logic
caught; the survivors are those of release 1.1 (106 in the partition, 92 and
sometimes 0 at the top). Two more draws of partition mutants (seeds 2 and 3)
left two survivors each, in the gearbox, which the release 1.1 benches leave
alive in the same draws.

Not run here
------------

The whole top sign-off with DRC and LVS, and the record, are left to r20.
