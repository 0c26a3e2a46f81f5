r37: release 2.2 built and signed off from a clean checkout of c97bff7
======================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit c97bff7 with an empty build, in 118.7 minutes (the machine was also
running the CI of the same commit for 12 of them). It built both levels of
release 2.2 from ``rtl/``, with the hand-off views, signed them off with
``signoff/dac_channel_2.2.toml`` and ``signoff/dac_serializer_2.2.toml``,
and ran every own check with the clock margins of releases 2.1 and 2.2.
Both sign-offs passed, the lock check included; one own check failed, so
make exited 2.

.. code-block:: text

   dac_channel_2.2: SIGNOFF PASS dac_channel-2.2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   dac_serializer_2.2: SIGNOFF PASS dac_serializer-2.2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clock-arrival pass, check-flat-timing pass, check-clock-skew fail, check-insertion-delay pass,
   check-word-clocks pass, check-slvt-share pass, check-partition-area pass, check-dividers pass,
   check-scan-shift pass, check-reset-x pass, check-reset-paths pass, check-pin-order pass, check-spares pass
   skew: FAIL slow: clk_tx skew across the levels 91.0 ps above 85 ps

The partition's final DEF is byte-equal to release 2.1's (SHA-256
``973a698add0c5c49...``, run r35); the top's is ``a0d9cc39fa8c3e4b...``, the
same as a build of the same commit in the working checkout before the run.

What changed
------------

Release 2.2 changes ``rtl/axi_regfile.sv`` alone: the write and read
accepts take ``write_ready`` and ``read_ready`` in place of the gated
``axi_awready`` and ``axi_arready``, the response clears take
``write_response`` and ``read_response`` in place of the gated valids, and
``resync_pulse`` is ``resync_written`` without the gate. The constraints of
both modes set ``sta_preset_clear_arcs_enabled`` and give the path from
``cfg_rst_n`` to the five gated ready and valid outputs and bit 1 of the
response codes one clk_cfg cycle (1,777.778 ps in the functional mode,
10,000 ps in shift mode, the output delay counted within it).

Reset paths
-----------

``make check-reset-paths`` (new) lists every endpoint that each reset port
reaches with the timer searching through the clear arcs and no constraint
read. ``runs/r37/reset_paths_release_2.1.txt`` is its report on release
2.1's final top netlist (a byte-equal rebuild of r35's layout from commit
4016162, built on this machine for the comparison): ``cfg_rst_n`` reaches
135 endpoints, 120 of them register inputs outside the synchronizers, and
the check fails:

.. code-block:: text

   64 u_axi_regfile.channel_offset    16 u_axi_regfile.channel_scale    32 u_axi_regfile.read_data
    2 u_axi_regfile.status             1 each: read_error, read_response, write_error, write_response,
                                              resync_written, u_config_shadow.resync_request

``runs/r37/reset_paths_release_2.2.txt`` is its report on r37's netlist:
``tx_rst_n`` reaches 4 endpoints and ``cfg_rst_n`` 15, all allowed (the
synchronizers' clear pins, each second stage's input, the three registered
resets and the seven gated outputs), and the check passes. Its self-test
(``make check-reset-paths-selftest``, also a CI part) fails as it must on
``tests/cases/checks/reset_paths/netlist.v``.

The sign-off's timing found the same paths: at SS in the functional mode
``cfg_rst_n`` to ``axi_rresp[1]`` arrives at 220.6 ps against 877.8 ps
(the cycle less the 900 ps output delay), slack +657.2 ps, and the worst
setup of shift mode at every corner is a reset path, +627.8 ps at SS
(``cfg_rst_n`` to ``u_clock_generator.cfg_reset_tx``). The flat timing
check reports 19 reset endpoints in each session, worst setup +630.3 ps at
SS. Run on copies of the constraints without the setting, it finds only the
6 clear pins and fails ("the timer did not search through the clear arcs").

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dac_channel``
     - ``dac_serializer``
   * - power at TT on the workload (goal)
     - 14.78 mW (15.0)
     - 222.80 mW (225.0)
   * - clock / sequential / combinational power
     -
     - 4.47 / 12.19 / 47.61 mW, with 158.53 mW in partitions and SRAMs
   * - cell area
     - 4,949.2 um2, 53.5%
     - 5,917.4 um2
   * - placed cells, SLVT share
     - 33,949, 4.1%
     - 45,602, 26.7%
   * - setup at SS (sign-off)
     - +66.3 ps
     - +44.5 ps (``in_start`` to ``u_input_port.write_count[4]``)
   * - hold, worst of every corner and mode (sign-off)
     - +6.3 ps (shift, FF)
     - +2.1 ps (func, FF, ``u_axi_regfile.channel_offset[57]`` to
       ``u_config_shadow.cfg_offset[57]``)
   * - flat timing across the levels, setup SS; hold func SS / FF, shift SS / FF
     -
     - +40.2 ps (ports; +63.4 register to register); +22.2 / +5.0,
       +22.2 / +3.6 ps
   * - static drop, worst rail
     - 0.44% (``VDD``, read from r38's report on the same layout)
     - 1.67% (``VDD``)
   * - DRC
     - 0
     - 0
   * - clk_tx insertion, top latest / partition latest, SS
     -
     - 333.7 / 419.8 ps
   * - clk_cfg and clk_dac insertion, SS
     -
     - 319.0 / 456.5 ps
   * - clk_tx spread across the levels, mid, SS / FF
     -
     - 91.0 / 84.2 ps (margin 85, limit 100)
   * - crossing pairs clk_cfg / clk_dac against clk_tx, SS
     -
     - 14.7 / 46.6 ps
   * - latest partition register late against earliest top register early, SS / FF
     -
     - 141.7 / 117.6 ps
   * - word clock spread at ``dac<n>_clk``, SS / FF (late)
     -
     - 2.8 / 2.5 ps
   * - DAC timing, hold and setup margin, worst channel and corner
     -
     - 670.8 ps, 922.1 ps
   * - hold cells on a shaper input (``scripts/input_hold_cells.py``)
     -
     - at most 1 (1,730 inputs with one, 318 with none); 547 inputs with a
       setup or slew repair cell
   * - spare cells (``make spare-map``)
     - 66 in 3 clusters
     - 110 in 5 clusters

The spread across the levels
----------------------------

Release 2.1 read 85.0 ps (r35); release 2.2 reads 91.0 ps at SS. The
earliest top register lands at 299.5 ps (294.7 ps in r35), and the latest
partition register at 390.4 ps (379.7 ps), mid arrivals. The partition pins
come 9.4 ps later on late arrivals: ``make clock-budget`` (``runs/r37/budget_release_2.2.rst``
against ``runs/r35/budget_release_2.1.rst``) gives the partition pins at
231.3 ps late against 221.9, of which the stage from the port through the
root mux takes 42.9 against 38.1 ps and the partition trunk 77.9 against
74.2 ps. The root mux drives the partition trunk, the core tree's root delay
cell and the input registers' first delay cell. On the changed netlist the
clock step gave the core tree's root delay cell a BUFx12f where release 2.1
has a BUFx10 (read from both databases), and the heavier load slows the mux
and the trunk behind it. The margin miss stays in the pending list
(``clk_tx-spread-margin-2.1``) with this cause.

Pictures
--------

``runs/images/r37_dac_serializer.png`` is the routed top. The partition's
picture is r35's (``runs/images/r35_dac_channel.png``), its layout being
the same.
