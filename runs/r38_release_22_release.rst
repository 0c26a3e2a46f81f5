r38: release 2.2 under the release bars
=======================================

``signoff run signoff/dac_channel_2.2.toml --release`` and then
``signoff run signoff/dac_serializer_2.2.toml --release`` ran on the build
and clean checkout of run r37 (commit c97bff7), against the record in
``runs/signoff.csv`` that r37 wrote, one after the other, with the lock's
reference copy in reach.

.. code-block:: text

   SIGNOFF PASS dac_channel-2.2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dac_serializer-2.2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition took 10.4 minutes and the top 71.9 minutes. The figures
are those of r37; the pending list then held no row of the sign-off's own
checks, and its one row, ``clk_tx-spread-margin-2.1``, is the project's own
(the 85 ps margin on the spread across the levels).
