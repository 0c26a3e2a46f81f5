r23: release 1.2
================

Release 1.2 is the layouts of commit 05ce56c as run r22 built them from a
clean checkout, with the record that r22 wrote by ``--record`` (byte-equal
to the record of r20 committed in ``runs/signoff.csv``). On that same build
and checkout, the whole sign-off of each level ran once more under the
release bars, one level after the other::

   signoff run signoff/dac_channel_eco.toml --release
   signoff run signoff/dac_serializer_eco.toml --release

The partition took 4 minutes and the top 24.5 minutes. Nothing was rebuilt
between r22 and r23, and the checkout had no change.

Verdicts
--------

::

   PASS  frozen       7 of 7 items passed, 61 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dac_channel-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 150 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dac_serializer-eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check compares each level's main figures with the committed
record and finds them within its band. The pending list was empty, as the
release bars require.

Figures from the release reports
--------------------------------

=======================  ==================  ===================
figure                   ``dac_channel-eco``  ``dac_serializer-eco``
=======================  ==================  ===================
cells added / removed    162 / 0             120 / 12
cells resized / moved    0 / 0               0 / 0
nets rerouted            706                 89
placed cells             35,173              46,406
worst setup slack        +43.8 ps            +54.3 ps
worst hold slack         +3.8 ps             +3.0 ps
static drop              0.246% (1.72 mV)    2.24% (15.7 mV)
utilization              55.1%               33.9% (macros apart)
power at TT              20.0 mW             242.4 mW
router / DRC violations  0 / 0               0 / 0
=======================  ==================  ===================

Unchecked
---------

The own checks were not run again in r23; r22 ran them on the same
layouts. The DRC checks drew the same windows as in r20 and r22 (36 of 104
in the partition, 429 of 2,145 at the top).
