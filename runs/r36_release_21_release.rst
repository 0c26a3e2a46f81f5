r36: release 2.1 under the release bars
=======================================

``signoff run signoff/dac_channel_2.1.toml --release`` and then
``signoff run signoff/dac_serializer_2.1.toml --release`` ran on the build
and clean checkout of run r35 (commit 9695106), against the record in
``runs/signoff.csv`` that r35 wrote, one after the other. The lock's
reference copy was in reach of the checkout for these runs, so the lock
check ran; ``signoff lock`` there gave LOCK PASS.

.. code-block:: text

   SIGNOFF PASS dac_channel-2.1: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dac_serializer-2.1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition took 5.0 minutes and the top 37.4 minutes. The figures are
those of r35; the pending list then held no row of the sign-off's own
checks, and its one row, ``clk_tx-spread-margin-2.1``, is the project's own
(release 2.1's margin on the spread across the levels).
