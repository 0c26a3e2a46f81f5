r21: release 1.2, cut off at the top
====================================

Run r21 was the release bars' run on the build of run r20 (commit f18be02,
with r20's record committed in ``runs/signoff.csv`` by 9790408). The clean
checkout moved on to 9790408, which changes no file of ``signoff/``,
``eco/``, ``flow/``, ``rtl/``, ``tb/``, ``model/`` or ``constraints/``, and
the whole sign-off of each level was started under the release bars, one
level after the other::

   signoff run signoff/dac_channel_eco.toml --release
   signoff run signoff/dac_serializer_eco.toml --release

The partition took 15 minutes and passed::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dac_channel-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's run was still going when the machine was shut down. Its verdict,
its log and the build of r20 were lost with the machine, so r21 gives no
verdict for ``dac_serializer-eco``, and the partition's verdict above is
not the release's: release 1.2 was built and judged again from a clean
checkout in runs r22 and r23.
