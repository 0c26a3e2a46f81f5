r30: release 2.0 built and signed off from a clean checkout of 60d06fe
======================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit 60d06fe with an empty build, in 47.6 minutes. It built both levels of
release 2.0 from ``rtl/``, with the hand-off views, signed them off with
``signoff/dac_channel_2.0.toml`` and ``signoff/dac_serializer_2.0.toml``,
and ran every own check. Make exited 0.

.. code-block:: text

   dac_channel_2.0: SIGNOFF PASS dac_channel-2.0: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   dac_serializer_2.0: SIGNOFF PASS dac_serializer-2.0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clock-arrival pass, check-flat-timing pass, check-clock-skew pass, check-insertion-delay pass,
   check-word-clocks pass, check-slvt-share pass, check-partition-area pass, check-dividers pass,
   check-scan-shift pass, check-reset-x pass, check-pin-order pass

A first attempt, r29 on commit 89d68b1, built the same layouts (its own
checks read the same clock figures to 0.1 ps) and passed the partition's
sign-off, but the disk filled while the top's DRC wrote its windows, and
the top's sign-off stopped with an error. The scratch builds of run r27 were
removed, and this run started again from an empty build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dac_channel``
     - ``dac_serializer``
   * - power at TT on the workload (goal)
     - 14.77 mW (17.0)
     - 224.47 mW (228.0)
   * - clock / sequential / combinational power
     - 2.05 / 6.72 / 5.99 mW
     - 4.97 / 12.34 / 48.66 mW, with 158.49 mW in partitions and SRAMs
   * - cell area, utilization
     - 4,937.3 um2, 53.4%
     - 6,047.0 um2 (top cells), 34.1%
   * - placed cells
     - 33,852
     - 46,132
   * - setup at SS
     - +66.7 ps
     - +64.5 ps
   * - worst hold
     - +6.1 ps (shift, FF)
     - +6.4 ps (func and shift, SS and FF)
   * - static drop, worst rail
     - 0.443% (3.10 mV)
     - 1.66% (11.65 mV)
   * - SLVT share
     - 3.8%
     - 28.3%

Own checks: flat setup +60.0 ps at SS; flat hold +6.6 / +5.3 ps (func, SS /
FF) and +6.6 / +3.3 ps (shift, SS / FF). The clk_tx skew within each
partition is 21.8 ps at SS (clk_dac 2.7 ps), across the levels 84.9 / 72.3
ps at SS / FF, and 91.8 ps (clk_cfg against clk_tx) and 46.6 ps (clk_dac)
at the crossing flop pairs. Insertion: top 345.2 ps, partition 417.1 ps,
clk_cfg 245.7 ps and clk_dac 454.1 ps, against 350, 595, 420 and 714 ps. The
word clocks at the four ``dac<n>_clk`` pins lie within 4.0 / 3.5 ps. The
DAC window leaves at least 671.6 ps of hold margin and 920.3 ps of setup
margin. Read late against early, the latest partition register and the
earliest top register are 136.0 / 105.8 ps apart (124.8 / 101.3 ps in r25).
``scripts/input_hold_cells.py`` counts at most one hold cell (pad or hold
repair cell) on each shaper input: 1,869 inputs with one and 179 with none
(1,741 and 307 in r25); 282 inputs also carry a setup or slew repair cell
behind the HB3xp67 port buffer (484 in r25).

Power before and after
----------------------

The full tables are in ``runs/power`` (``make power-breakdown`` on the
reports of r25 and of this run). The partition's groups:

.. list-table:: Partition, by register group and unit (mW)
   :header-rows: 1

   * - group
     - r25, release 1.3
     - r30, release 2.0
   * - gearbox head / second / spill
     - 1.490 / 1.435 / 0.302
     - 0.702 / 1.051 / 0.027
   * - staged word
     - 1.471
     - 0.552
   * - history and active offset
     - 0.255
     - 0.096
   * - overlap tails
     - 1.344
     - 0.340
   * - overlap sum, input register, scaler codes, word register
     - 3.763
     - 3.748
   * - clock gates (22)
     -
     - 0.046
   * - clock tree buffers, clk_tx and clk_dac
     - 3.50
     - 2.01
   * - unnamed synthesis logic
     - 4.96
     - 4.86
   * - repair buffers
     - 0.84
     - 0.66
   * - hold cells
     - 0.40 (4,003 cells)
     - 0.43 (5,326 cells)
   * - total
     - 20.01
     - 14.77

.. list-table:: Top, by unit (mW)
   :header-rows: 1

   * - unit
     - r25, release 1.3
     - r30, release 2.0
   * - four partitions, each by its own run
     - 80.03
     - 59.08
   * - SRAMs, Liberty and 3 mW each assumed
     - 99.42
     - 99.41
   * - repair buffers (``rebuffer``, ``load_slew``)
     - 34.37
     - 35.11
   * - logic rebuilt by repair (``remap``)
     - 0.36
     - 3.01
   * - unnamed synthesis logic
     - 8.59
     - 7.65
   * - input port and corner-turn registers and logic
     - 11.61
     - 12.10
   * - clock tree buffers
     - 5.03
     - 4.96
   * - DAC bus port buffers, hold cells, config shadow, register file and the rest
     - 3.00
     - 3.15
   * - total
     - 242.42
     - 224.47

The partitions give 20.95 mW of the top's 17.95 mW saving. The top's own
cells draw 65.98 mW against 62.98 mW in release 1.3: the new layout rebuilt
more logic in repair (3.0 mW in ``remap`` cells) and took more SLVT cells
(28.3% against 27.3%), and no step recovered power at the top.
