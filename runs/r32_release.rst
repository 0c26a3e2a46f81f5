r32: release run of release 2.0 on the r30 build
================================================

``signoff run signoff/dac_channel_2.0.toml --release`` and then
``signoff run signoff/dac_serializer_2.0.toml --release`` ran on the build
and checkout of run r30 (commit 60d06fe), against the record in
``runs/signoff.csv`` that r30 wrote. The release bars leave nothing open,
and the record check compares each figure with r30's.

.. code-block:: text

   SIGNOFF PASS dac_channel-2.0: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dac_serializer-2.0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - level
     - record check
     - power (mW)
     - setup at SS, worst hold (ps)
   * - ``dac_channel-2.0``
     - 15 of 15 items passed
     - 14.769
     - +66.7, +6.1
   * - ``dac_serializer-2.0``
     - 19 of 19 items passed
     - 224.470
     - +64.5, +6.4

The partition's run took 9 minutes and the top's 35 minutes. The
checkout's DRC samples windows of the die as the sign-off command draws
them (36 of the partition's 104 windows), as in every earlier run.
