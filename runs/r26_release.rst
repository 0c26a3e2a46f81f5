r26: release 1.3
================

Release 1.3 is the layouts of commit 1d26850 as run r25 built them from a
clean checkout, with the record that r25 wrote by ``--record`` into
``runs/signoff.csv`` (17 new rows for ``dac_serializer-metal``; the rows of
``dac_channel-eco`` came out byte-equal to release 1.2's). On that same
build and checkout, the whole sign-off of each level ran once more under
the release bars, one level after the other, with nothing else running::

   signoff run signoff/dac_channel_eco.toml --release
   signoff run signoff/dac_serializer_metal.toml --release

The partition took 4 minutes and the top 34 minutes. Nothing was rebuilt
between r25 and r26, and the checkout had no change but the record.

Verdicts
--------

::

   PASS  frozen       7 of 7 items passed, 79 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dac_channel-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  frozen       8 of 8 items passed, 235 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dac_serializer-metal: 31 passed; not applicable: antenna, rebuilt, faults

The figures of both reports equal r25's (``runs/r25_release_build.rst``):
setup +43.8 and +53.5 ps, hold +3.8 and +4.7 ps, static drop 0.246% and
2.24%, power 20.0 and 242.4 mW, no cell added, removed, resized or moved at
the top and 39 nets rerouted. The pending list was empty, as the release
bars require.

Unchecked
---------

The own checks were not run again in r26; r25 ran them on the same
layouts. The DRC checks drew the same windows as in r25 (429 of 2,145 at
the top).
