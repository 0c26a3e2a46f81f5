r18: release 1.1
================

Release 1.1 is the layouts of commit 5dd71e6 as run r17 built them from a
clean checkout, with the record that r17 wrote by ``--record`` (committed in
``runs/signoff.csv`` by 16e9f45). On that same checkout and build, the whole
sign-off of each level ran once more under the release bars, one level after
the other::

   signoff run signoff/dac_channel.toml --release
   signoff run signoff/dac_serializer.toml --release

The partition took 7 minutes and the top 73 minutes. Nothing was rebuilt
between r17 and r18.

Verdicts
--------

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dac_serializer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals r17's, so the record check compares each level's main
figures with the record of r17 and finds them within its band. The pending
list was empty, as the release bars require.

Unchecked
---------

The own checks were not run again in r18; they ran in r17 on the same
layouts. The top's DRC check drew the same 429 of 2,145 windows as in r17.
