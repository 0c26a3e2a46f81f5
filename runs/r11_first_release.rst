r11: first release run
======================

``make signoff`` ran once from a clean clone of commit 523760b, with an
empty build folder, eight layout threads and ``SIGNOFF_FLAGS=--record``, so
that the top, which had no recorded figures, got its first record. It built
both levels to GDS and views, ran the whole sign-off of the partition and
then of the top, and then every own check. The layouts are the same, byte
for byte, as those of the last step of run r10 (the final DEF of each level
has the same SHA-256). The partition passed; the top failed two checks by
small margins, and both were fixed for the release run r12, so no
``--release`` run was made on these layouts.

![Routed top level, run r11](images/r11_dac_serializer.png)

![Routed partition, run r11](images/r11_dac_channel.png)

Partition
---------

::

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=29979 die_area_um2=9741.8 core_area_um2=9335.9 cell_area_um2=5130.2
            power_mw=20.944 setup_slack_ns=0.0325 hold_slack_ns=0.012806
   SIGNOFF PASS dac_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
            levels, faults, record

Setup slack +32.5 ps at SS, hold +12.8 ps at FF (+35.4 ps in shift mode at
SS), static drop 0.49% on VDD against the partition's 0.5%. The die is
77.76 by 125.28 um (9,741.8 um2 against the goal of 9,750 um2) at 55.5%
utilization.

Top
---

Every check passed but two::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: in_start
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.002527 ns (at least 0), u_corner_turn.row_data[2019]$_DFF_P_/QN
                to u_channel3/row_data[483]; 3 of 15375 endpoints miss, by 0.005414 ns in all
           fail hold/shift/FF: the same three endpoints

Worst slacks per mode and corner, from the sign-off's endpoint tables:

=======  ==========  =========  =========
mode     corner      setup ps   hold ps
=======  ==========  =========  =========
func     SS          +79.2      +24.6
func     TT          +193.2     +15.1
func     FF          +255.4     -2.5
shift    SS          +840.6     +11.2
shift    TT          +856.2     +6.4
shift    FF          +862.5     -2.5
=======  ==========  =========  =========

The gate simulations (20 of 20), DRC, LVS, equivalence, crossings and the
static drop (2.35% on VDD at the worst instance, against 2.5%) passed.

The three hold misses are ``row_data`` pins of ``u_channel2`` and
``u_channel3``. The branch derates of the flow's last hold repair had been
matched to sign-off at ``u_channel0`` only; they now time the branch about
10 ps later than sign-off (commit 2b99e39). ``in_start`` met a lone inverter
when the port buffers were placed, which the rule let pass as no logic, and
repair then rebuilt the inverter into the gate it drove; inverters now
count as logic (commit 0049932), which adds buffers to 32 ports of the top
and none of the partition.

Own checks
----------

The make target was stopped after both sign-off runs, before its own
checks, when the fixes for r12 were started. The own checks had run on the
same layouts (byte for byte) in the last step of r10::

   clock-arrival            pass
   check-flat-timing        pass
   check-clock-skew         fail
   check-insertion-delay    pass
   check-word-clocks        pass
   check-slvt-share         pass
   check-partition-area     pass
   check-dividers           pass
   check-scan-shift         pass
   check-reset-x            pass
   check-pin-order          pass

   skew: slow: clk_tx across the levels, skew 174.1 ps against 100
   skew: fast: clk_tx across the levels, skew 132.3 ps against 100
   insertion: slow: clk_tx top flops insertion delay from the clk_tx port 345.5 ps latest

The sign-off figures of both levels were recorded (``--record``) and
committed, for the release run to compare against.
