r28: first whole sign-off of release 2.0, commit 99a73b2
========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit 99a73b2 with an empty build. It built both levels of release 2.0
from ``rtl/``, signed them off and ran the own checks. It was the first
build in which the partition's shift hold repair padded to 6 ps and the
top's core tree took the SLVT delay cells (trial T11 of run r27).

.. code-block:: text

   dac_channel_2.0: SIGNOFF PASS dac_channel-2.0: 26 passed
   dac_serializer_2.0: SIGNOFF FAIL dac_serializer-2.0 (not signed off): 27 passed; failed: slack
   fail hold/func/FF: -0.004756 ns (at least 0), u_input_port.entry_data[1000]$_DFF_P_/QN to
     u_corner_turn.gen_set[0].gen_bank[7].u_bank.u_sram/wd_in[232]; 3 of 15379 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - ``dac_channel``
     - ``dac_serializer``
   * - power at TT (mW)
     - 14.77
     - 221.35
   * - clock / sequential / combinational (mW)
     - 2.06 / 6.72 / 5.99
     - 4.92 / 11.72 / 46.23
   * - cell area (um2), utilization
     - 4,931.9, 53.3%
     - 5,779.0, 33.9%
   * - static drop, worst rail
     - 0.444%
     - 1.66%
   * - setup at SS, worst hold (ps)
     - +67.3, +1.8 (shift, FF)
     - +42.9, -4.8 (func and shift, FF)

Own checks: flat timing failed in shift mode at FF (hold -0.9 ps, staging
to word register), the clk_tx spread across the levels was 102.5 ps at SS
against 100, and the scan shift check did not run, because the cell models
from Liberty leave out the clock gate and the step that adds its model
expected to find one to replace. Every other own check passed.

Causes and fixes
----------------

The core tree's SLVT delay cells had also become the input registers'
cells, four of which left the shaper input registers 10 ps ahead of the
other top registers. They set the top's earliest register, and so the
spread. The three SRAM data inputs that missed hold at FF are driven from
these registers; that their early clock caused the miss was not traced, and
run r29 shows the hold of the rebuilt top. The input registers went back to their own LVT
cells (commit c27d545, trial T12 of r27). The partition's shift pad margin
went to 10 ps for flat timing (T13). The scan model step now adds the gate's
model where the Liberty models have none (commit 77c21e5), and the scan
shift through all 40 chains passed on a trial build.

The partition passed every check, and its figures stand for the gating
itself: the power fell from 20.0 to 14.8 mW, clock power from 3.50 to
2.06 mW and sequential power from 10.27 to 6.72 mW. The top's own cells
drew 62.9 mW against 63.0 mW in release 1.3, so the top's saving of 21.1 mW
comes from its four partitions.
