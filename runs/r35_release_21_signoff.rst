r35: release 2.1 built and signed off from a clean checkout of 9695106
======================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit 9695106 with an empty build, in 66.7 minutes. It built both levels of
release 2.1 from ``rtl/``, with the hand-off views, signed them off with
``signoff/dac_channel_2.1.toml`` and ``signoff/dac_serializer_2.1.toml``,
and ran every own check with release 2.1's clock margins. Both sign-offs
passed; one own check failed, so make exited 2.

.. code-block:: text

   dac_channel_2.1: SIGNOFF PASS dac_channel-2.1: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   dac_serializer_2.1: SIGNOFF PASS dac_serializer-2.1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   clock-arrival pass, check-flat-timing pass, check-clock-skew fail, check-insertion-delay pass,
   check-word-clocks pass, check-slvt-share pass, check-partition-area pass, check-dividers pass,
   check-scan-shift pass, check-reset-x pass, check-pin-order pass, check-spares pass
   skew: FAIL slow: clk_tx skew across the levels 85.0 ps above 85 ps

The clone stood out of reach of the lock's reference copy, so the
sign-off's lock check had nothing to compare and was not applicable; the
release runs of r36 ran in the same checkout with the reference in reach, and
``signoff lock`` there gave LOCK PASS. The final DEFs are byte-equal to
those of trial M of run r33 (SHA-256 ``973a698add0c5c49...`` for the
partition, ``2713fc9bbe03d638...`` for the top).

The one failing check is release 2.1's own margin on the spread across the
levels, 85 ps at SS: the layout reads 85.0 ps (294.7 to 379.7 ps, mid
arrivals), within the specification's 100 ps. It stands in the pending
list (``clk_tx-spread-margin-2.1``) with its cause.

Margins of release 2.1
----------------------

.. list-table::
   :header-rows: 1

   * - figure (own checks)
     - limit
     - release 2.1 margin
     - release 2.0 (r30)
     - release 2.1 (r35)
     - left to the margin
   * - top clk_tx insertion, latest register, late, SS
     - 350 ps
     - 335 ps
     - 345.2 ps
     - 334.2 ps
     - 0.8 ps
   * - clk_tx spread across the levels, mid, SS / FF
     - 100 ps
     - 85 ps
     - 84.9 / 72.3 ps
     - 85.0 / 77.4 ps
     - missed at SS (0.0) / 7.6 ps
   * - crossing pairs clk_cfg against clk_tx, SS / FF
     - 100 ps
     - 85 ps
     - 91.8 / 71.8 ps
     - 38.1 / 30.6 ps
     - 46.9 ps
   * - crossing pairs clk_dac against clk_tx, SS / FF
     - 100 ps
     - 85 ps
     - 46.6 / 26.3 ps
     - 46.6 / 26.4 ps
     - 38.4 ps
   * - latest partition register late against earliest top register early, SS / FF
     - reported
     - under 100 ps if the structure allows
     - 136.0 / 105.8 ps
     - 134.5 / 109.4 ps
     - not met
   * - clock step aim at the top
     - 350 ps
     - at most 335 ps
     - 351 ps on the estimate
     - 335 ps plus the estimate's 13 ps; routed landing at 334 ps
     - see the README

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dac_channel``
     - ``dac_serializer``
   * - power at TT on the workload (release 2.1's goal)
     - 14.78 mW (15.0)
     - 219.31 mW (225.0)
   * - clock / sequential / combinational power
     - 2.06 / 6.72 / 6.01 mW
     - 4.03 / 11.67 / 45.08 mW, with 158.53 mW in partitions and SRAMs
   * - cell area, utilization
     - 4,949.2 um2, 53.5%
     - 5,730.1 um2, 33.9%
   * - placed cells, SLVT share
     - 33,949, 4.1%
     - 46,468, 29.0%
   * - setup at SS (sign-off)
     - +66.3 ps
     - +78.3 ps
   * - hold, worst of every corner and mode (sign-off)
     - +6.3 ps (shift, FF)
     - +6.4 ps (func, FF)
   * - flat timing across the levels, setup SS; hold func SS / FF, shift SS / FF
     -
     - +63.4 ps; +21.4 / +7.8, +21.0 / +3.6 ps
   * - static drop, worst rail
     - 0.44%
     - 1.66%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - skew within a partition, clk_tx / clk_dac, SS
     - 22.1 / 2.9 ps
     -
   * - word clock spread at ``dac<n>_clk``, SS / FF
     -
     - 3.5 / 3.0 ps
   * - insertion, clk_tx partition / clk_cfg / clk_dac, SS
     - 408.4 ps / - / 445.1 ps
     - - / 296.1 ps / -
   * - hold cells on a shaper input (``scripts/input_hold_cells.py``)
     -
     - at most 1 (2,021 inputs with one, 27 with none); 29 inputs with a
       setup or slew repair cell
   * - spare cells (``make spare-map``)
     - 66 in 3 clusters
     - 110 in 5 clusters

Spare map
---------

``runs/r35/spare_map.txt`` is the map of run r35 (written by
``scripts/spare_map.py``). Each cluster holds 22 cells and a tie cell:
AO22x1, AOI21x1, AOI22x1, OAI21x1 and OAI22x1 one each, BUFx2 two, BUFx4
one, INVx2 four, NAND2x1 three, NOR2x1 three and SDFHx1 four.

.. list-table::
   :header-rows: 1

   * - level
     - cluster
     - cells
     - anchor (um)
   * - partition
     - ``gearbox``
     - 22
     - 48.3, 62.9
   * - partition
     - ``skew``
     - 22
     - 60.1, 61.1
   * - partition
     - ``scaler``
     - 22
     - 27.2, 62.3
   * - top
     - ``regfile``
     - 22
     - 202.3, 268.4
   * - top
     - ``input``
     - 22
     - 8.5, 272.9
   * - top
     - ``control``
     - 22
     - 179.8, 271.2
   * - top
     - ``shadow``
     - 22
     - 250.5, 258.4
   * - top
     - ``read``
     - 22
     - 218.6, 262.4

Every cell stands within 2 um of its cluster's anchor. The four partitions
hold 264 spare cells, so the design holds 374, 392 with the tie cells.

Latency budget before and after
-------------------------------

``runs/r35/budget_release_2.0.rst`` (the rebuild of r30) and
``runs/r35/budget_release_2.1.rst`` (r35) hold the tables of ``make
clock-budget``; the specification's Clock tree section gives them side by
side. At SS, late arrivals: the port to the root mux 41.9 to 38.1 ps, the
partition pins 228.6 to 221.9 ps, the latest gated partition register
417.1 to 408.4 ps, the top's latest register 345.2 to 334.2 ps (now a
shaper input register, the core tree's latest at 333.4 ps behind one delay
cell of 26.9 ps in place of two of 51.5 ps), the register file 245.7 to
296.1 ps, its divider now on a tap behind the input registers' first delay
cell.

The tracer's first run on this build stopped: the top's latest register is
a shaper input register, whose path passes the input registers' tree and not
the core tree that the tracer expected of it. The tracer now takes the top's
latest register from either tree and traces the core tree's latest apart.

Layout
------

.. image:: images/r35_dac_serializer.png

.. image:: images/r35_dac_channel.png
