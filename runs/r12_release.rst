r12: release 1.0
================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran once from a clean
clone of commit bccaf6f with an empty build folder. It built both levels to
GDS and views, ran the whole sign-off of the partition and then of the top
under the release bars, which compare every main figure with the record
that r11 wrote, and then every own check. The commit adds to r11 the later
branch derates of the last hold repair (2b99e39), port buffers on the
inputs that met inverters alone (0049932 and 98e2820) and r11's recorded
figures (bccaf6f).

![Routed top level, run r12](images/r12_dac_serializer.png)

![Routed partition, run r12](images/r12_dac_channel.png)

Verdicts
--------

::

   dac_channel: SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults
   dac_serializer: SIGNOFF FAIL dac_serializer (not signed off): 29 passed; failed: electrical;
                   not applicable: frozen, antenna, rebuilt, faults

The make target ran for 76 minutes and ended with its own checks failing.

Partition
---------

Every check passed, the record within its bars::

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  record       14 of 14 items passed
   figures: synth_cells=29979 die_area_um2=9741.8 core_area_um2=9335.9 cell_area_um2=5118
            wire_length_um=1.4831e+05 power_mw=20.903 setup_slack_ns=0.037843
            hold_slack_ns=0.013505

Setup slack +37.8 ps at SS, hold +13.5 ps at FF (+37.1 ps in shift mode at
SS), static drop 0.32% against the partition's 0.5%, 55.3% utilization in
the outline of 9,741.8 um2. One more input of the partition has a port
buffer than in r11 (26), so its layout is not r11's.

Top
---

Every check but one passed, the record within its bars::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_rst_n, scan_in[7], tx_rst_n
   PASS  slack        42 of 42 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=17684 cell_area_um2=5607.7 wire_length_um=1.8362e+06 power_mw=245.58
            setup_slack_ns=0.092676 hold_slack_ns=0.001117 timed_endpoints=38856

=======  ==========  =========  =========
mode     corner      setup ps   hold ps
=======  ==========  =========  =========
func     SS          +92.7      +19.5
func     TT          +199.1     +10.9
func     FF          +251.0     +1.1
shift    SS          +897.5     +9.5
shift    TT          +895.4     +5.5
shift    FF          +893.8     +1.4
=======  ==========  =========  =========

The worst ``row_data`` pin into the partitions holds +7.6 ps at FF (-2.5 ps
in r11), so the later branch derates fixed the hold misses. ``in_start``
has its port buffer. The static drop is 2.34% on VDD against the top's
2.5%. Three other ports now meet a register pin with no buffer:
``tx_rst_n`` and ``cfg_rst_n`` drive the reset pins of their synchronizers,
and ``scan_in[7]`` the scan input of its chain's first flop. The flow's rule
counts no register pin as logic; in r11 repair buffers happened to stand on
these nets, and in r12 they did not. The rule has to count a register's
reset and scan pins as logic, and the top has to be signed off again; that
was not run.

Own checks
----------

::

   clock-arrival            pass
   check-flat-timing        fail
   check-clock-skew         fail
   check-insertion-delay    fail
   check-word-clocks        pass
   check-slvt-share         pass
   check-partition-area     pass
   check-dividers           pass
   check-scan-shift         pass
   check-reset-x            pass
   check-pin-order          pass

   skew: slow: clk_tx across the levels, skew 143.1 ps against 100 (27639 flops, arrival 285.8 to 428.9)
   skew: fast: clk_tx across the levels, skew 111.9 ps against 100 (27639 flops, arrival 185.3 to 297.2)
   skew: FAIL slow: crossing pair u_axi_regfile.resync_written$_DFF_P_/CLK to
         u_config_shadow.resync_request$_DFF_P_/CLK: capture minus launch 113.8 ps, beyond 100 ps
   insertion: slow: clk_tx top flops insertion delay from the clk_tx port 372.3 ps latest,
         338.3 ps mean, late arrival with derates, against 350 (4379 flops)
   flat_timing: FAIL shift fast: hold WNS -5.2 ps below 0 ps (TNS -12.4 ps)

Against r11, the 32 more input port buffers moved the placement, and the
top's core tree was built to land about 24 ps later (mid 330 to 348 ps at SS
against 307 to 323 ps), with the same two delay cells at its root. That
lowered the spread across the levels (143.1 against 174.1 ps) but broke the
top's insertion limit, pushed the clk_cfg crossing pairs past 100 ps, since
the register file's tree did not move, and made the word clocks leave ahead
of the shift-mode reference, so that the four ``dac<n>_clk`` outputs miss
flat hold in shift mode at FF by up to 5.2 ps. The clock step's hold
repair, which pads ends that meet narrowly, also put a second hold cell on
110 ``in_data`` inputs after their pads. Each miss stands in
``signoff/pending``. No further layout was run: the fix would be to set the
core tree's root delay from the measured landing instead of a fixed two
cells, and to let the clock step's repair pad only missed ends, which is not
done in this release.
