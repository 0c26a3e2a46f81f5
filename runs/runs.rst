Runs
====

One line a run that decided something. Slack is in ps at the slow corner
with 5% derates; "hold" is the worst hold slack where the run timed it. A
dash means the run did not reach or measure that figure. Each run has a
record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - r01
     - dfa21d6
     - dac_channel
     - synthesis, depths 4 to 16
     - -16.6 (est., depth 6)
     - -45.4 (est.)
     - -
     - -
     - -
     - 4,189.1 (cells)
     - r01_delay_depth.rst
   * - r02
     - d4020f2
     - dac_channel
     - placement, trial global route
     - +90.7
     - 0
     - -
     - 0
     - -
     - 4,829.8
     - r02_first_placement.rst
   * - r02
     - d4020f2
     - dac_serializer
     - placement, trial global route
     - +84.3 (-3.1 at trial route)
     - 0 (-5.1)
     - -
     - 0
     - -
     - 2,845 (cells, synthesis)
     - r02_first_placement.rst
   * - r03
     - c892fa5
     - dac_channel
     - GDS and views
     - +38.6 (sign-off +58.1)
     - 0
     - +13.1 (sign-off +11.6)
     - 0
     - 0 (router)
     - 5,133.1
     - r03_first_route.rst
   * - r03
     - c892fa5
     - dac_serializer
     - GDS
     - +39.0
     - 0
     - +1.7 (func); -193.9 (shift, sign-off)
     - 31 tracks at global route
     - 0 (router)
     - 5,243.9
     - r03_first_route.rst
   * - r04
     - c892fa5
     - dac_channel
     - whole sign-off, SIGNOFF PASS
     - +38.0
     - 0
     - +7.1
     - 0
     - 0
     - 5,133.1
     - r04_partition_signoff.rst
   * - r05
     - working state after c892fa5
     - dac_serializer
     - whole sign-off, SIGNOFF FAIL
     - +67.8 (sign-off)
     - 0
     - -37.0 (shift, SS); -10.6 (func, FF)
     - -
     - 0 (deck)
     - 5,669.9
     - r05_top_signoff.rst
   * - r06
     - b39e4f1
     - dac_serializer
     - GDS, own checks, sign-off slack, electrical, ir
     - +5.8 (sign-off)
     - 0
     - -31.5 (func, FF)
     - 0
     - 0 (router)
     - 5,855.6
     - r06_top_rebuilt.rst
   * - r07
     - working state after a22c73e
     - both
     - clock step and global route of the top
     - -
     - -
     - -
     - -
     - -
     - -
     - r07_designed_trees.rst
   * - r08
     - working state after a22c73e
     - both
     - GDS, own clock checks
     - -
     - -
     - -
     - -
     - -
     - -
     - r08_slvt_trees.rst
   * - r09
     - working state after a22c73e
     - both
     - GDS, own clock checks
     - -
     - -
     - -
     - -
     - -
     - -
     - r09_word_tree.rst
   * - r10
     - a174d3c to 76139d1
     - both
     - GDS, own checks, sign-off slack of the top, whole sign-off of the
       partition
     - +54.8 (flat); partition +32.5 (sign-off)
     - 0
     - -11.1 (sign-off, func FF, before the last change); flat +3.8 (func
       FF), +0.6 (shift FF) after it; partition +12.8
     - 0
     - 0
     - 5,130.2 (partition)
     - r10_closure_build.rst
   * - r11
     - 523760b
     - both
     - first release run: whole sign-off of both levels with ``--record``;
       partition PASS, top FAIL (hold, port buffer)
     - +79.2 (sign-off); partition +32.5
     - 0
     - -2.5 (func and shift FF, three row_data pins); partition +12.8
     - 0
     - 0
     - 5,650 (top cells); 5,130.2 (partition)
     - r11_first_release.rst
   * - r12
     - bccaf6f
     - both
     - release 1.0: ``make signoff`` from a clean checkout, whole sign-off of
       both levels under the release bars (partition PASS, top FAIL on three
       port buffers), own checks
     - +92.7 (sign-off); partition +37.8
     - 0
     - +1.1 (func FF), +1.4 (shift FF); partition +13.5
     - 0
     - 0
     - 5,607.7 (top cells); 5,118 (partition)
     - r12_release.rst
   * - r13
     - b08b4ac
     - both
     - closure rebuild: port buffers on register reset and scan pins, core
       tree landed by measurement, port budgets read on estimated wires, one
       pad an input; own checks, partition sign-off, top slack and
       electrical
     - +33.4 (sign-off); partition +51.0
     - 0
     - +4.5; partition +12.4
     - 0
     - -
     - 44,410 (top cells); 5,114.2 (partition)
     - r13_closure_rebuild.rst
   * - r14
     - 94b5537
     - both
     - proofs of the surviving mutants 106 (partition) and 92 (top); bench,
       coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - r14_mutant_proofs.rst
   * - r15
     - 729cbbd
     - both
     - ``make signoff`` from a clean checkout with ``--record``: whole
       sign-off of both levels (both PASS), own checks (clk_tx spread across
       the levels fails)
     - +33.4 (sign-off); partition +51.0
     - 0
     - +4.5 (FF, SRAM input); partition +12.4
     - 0
     - 0
     - 5,696.1 (top cells); 5,114.2 (partition)
     - r15_closure_signoff.rst
   * - r16
     - fcb660b
     - both
     - eight builds of the revised trees to GDS with the own checks, and
       three partition trials of the tree's clusters
     - +49.0 (top, route estimate, build 7); partition +42.1
     - 0
     - +3.4 (top, route estimate); own checks
     - 0
     - -
     - -
     - r16_spread_closure.rst
   * - r17
     - 5dd71e6
     - both
     - ``make signoff`` from a clean checkout with ``--record``: whole
       sign-off of both levels (both PASS), every own check passing
     - +53.3 (sign-off); partition +44.3
     - 0
     - +2.9 (FF, clk_cfg crossing); partition +1.2 (shift, FF)
     - 0
     - 0
     - 5,780.8 (top cells); 5,080.9 (partition)
     - r17_closure_signoff.rst
   * - r18
     - 5dd71e6
     - both
     - release 1.1: ``signoff run --release`` at both levels on the r17
       build (both PASS)
     - +53.3 (sign-off); partition +44.3
     - 0
     - +2.9 (FF); partition +1.2 (shift, FF)
     - 0
     - 0
     - 5,780.8 (top cells); 5,080.9 (partition)
     - r18_release.rst
   * - r19
     - e6dd60b to f18be02
     - both
     - ECO stages of release 1.2 on the rebuilt release 1.1 layouts, with
       ``--only`` sign-off groups and the own checks
     - +43.8 (partition, sign-off); +48.8 (top, ECO stage)
     - 0
     - -3.2 (partition, shift, FF, first build), then +3.8
     - 0
     - 0
     - 5,092.8 (partition); 5,792.5 (top cells)
     - r19_eco_stages.rst
   * - r20
     - f18be02
     - both
     - release 1.2: ``make signoff`` from a clean checkout with
       ``--record``: release 1.1 rebuilt and matched to r17, ECO at both
       levels, whole sign-off of both ECO configurations, every own check
     - +43.8 (partition); +54.3 (top)
     - 0
     - +3.8 (partition, shift, FF); +3.0 (top, FF, clk_cfg crossing)
     - 0
     - 0
     - 5,092.8 (partition); 5,792.8 (top cells)
     - r20_eco_signoff.rst
   * - r21
     - 9790408
     - both
     - release 1.2: ``signoff run --release`` on the r20 build; the
       partition passed, the top's run was cut off when the machine was
       shut down, and the build was lost
     - +43.8 (partition)
     - 0
     - +3.8 (partition, shift, FF)
     - 0
     - 0
     - 5,092.8 (partition)
     - r21_release.rst
   * - r22
     - 05ce56c
     - both
     - release 1.2: ``make signoff`` from a clean checkout with
       ``--record`` on the replacement machine; layouts, record and own
       checks' figures equal to r20's
     - +43.8 (partition); +54.3 (top)
     - 0
     - +3.8 (partition, shift, FF); +3.0 (top, FF, clk_cfg crossing)
     - 0
     - 0
     - 5,092.8 (partition); 5,792.8 (top cells)
     - r22_release_build.rst
   * - r23
     - 05ce56c
     - both
     - release 1.2: ``signoff run --release`` at both levels on the r22
       build (both PASS)
     - +43.8 (partition); +54.3 (top)
     - 0
     - +3.8 (partition, shift, FF); +3.0 (top, FF)
     - 0
     - 0
     - 5,092.8 (partition); 5,792.8 (top cells)
     - r23_release.rst
   * - r24
     - 16cbbd9, de903ab
     - top
     - release 1.3: trial builds of the metal stage; sign-off checks in
       parts, slew on one 184 um net over the limit, mended by spare
       buffers
     - +54.6 (new paths, flow's report)
     - 0
     - +26.5 (new paths, FF, flow's report)
     - 0
     - 0
     - 5,792.8 (top cells)
     - r24_metal_stage.rst
   * - r25
     - 1d26850
     - both
     - release 1.3: ``make signoff`` from a clean checkout with
       ``--record``; both sign-offs PASS, every own check passes, starts
       equal to r17 and r22
     - +43.8 (partition); +53.5 (top)
     - 0
     - +3.8 (partition, shift, FF); +4.7 (top, FF, clk_cfg crossing)
     - 0
     - 0
     - 5,092.8 (partition); 5,792.8 (top cells)
     - r25_release_build.rst
   * - r26
     - 1d26850
     - both
     - release 1.3: ``signoff run --release`` for ``dac_channel_eco`` and
       ``dac_serializer_metal`` on the r25 build
     - +43.8 (partition); +53.5 (top)
     - 0
     - +3.8 (partition); +4.7 (top)
     - 0
     - 0
     - 5,092.8 (partition); 5,792.8 (top cells)
     - r26_release.rst
   * - r27
     - 0b36eca to c27d545
     - both
     - release 2.0: power breakdown of release 1.3 and the load duties;
       trial builds of the clock gates and of the top's tree, read by the
       own clock and timing checks (T1 to T17)
     - -
     - -
     - -
     - -
     - -
     - 4,931.9 (partition, T13)
     - r27_gating_trials.rst
   * - r28
     - 99a73b2
     - both
     - release 2.0: first ``make signoff`` from a clean checkout; partition
       PASS, top FAIL on hold at FF into three SRAM data inputs; flat
       timing, spread and scan shift checks failed or did not run
     - +67.3 (partition); +42.9 (top)
     - 0
     - +1.8 (partition, shift, FF); -4.8 (top, FF)
     - 0
     - 0
     - 4,931.9 (partition); 5,779.0 (top cells)
     - r28_first_signoff.rst
   * - r29
     - 89d68b1
     - both
     - release 2.0: ``make signoff`` from a clean checkout; partition PASS,
       the disk filled during the top's DRC and its sign-off stopped with
       an error; the own checks read the layouts of r30 to 0.1 ps
     - +66.7 (partition)
     - 0
     - +6.1 (partition, shift, FF)
     - 0
     - 0
     - 4,937.3 (partition)
     - r30_release_build.rst
   * - r30
     - 60d06fe
     - both
     - release 2.0: ``make signoff`` from a clean checkout with
       ``--record``; both sign-offs PASS with the power goals, every own
       check passes
     - +66.7 (partition); +64.5 (top)
     - 0
     - +6.1 (partition, shift, FF); +6.4 (top, FF)
     - 0
     - 0
     - 4,937.3 (partition); 6,047.0 (top cells)
     - r30_release_build.rst
   * - r31
     - 60d06fe
     - both
     - release 1.3: ``make release-1.3`` from a clean checkout; the 1.x
       line rebuilt from the reverse patches, top final DEF byte-equal to
       r25's; views of release 2.0 compared with those of 1.3
     - -
     - -
     - -
     - 0
     - -
     - -
     - r31_release_13_rebuild.rst
   * - r32
     - 60d06fe
     - both
     - release 2.0: ``signoff run --release`` for ``dac_channel_2.0`` and
       ``dac_serializer_2.0`` on the r30 build
     - +66.7 (partition); +64.5 (top)
     - 0
     - +6.1 (partition); +6.4 (top)
     - 0
     - 0
     - 4,937.3 (partition); 6,047.0 (top cells)
     - r32_release.rst
   * - r33
     - 8c39862 to 9695106
     - both
     - release 2.1 trials: the clk_tx budget of the rebuilt r30, five
       partition structures (judged at the clock step) and trials A to M at
       the top, each routed and measured by the own clock checks
     - +63.4 (top, flat, trial M)
     - 0
     - +3.3 (flat, shift, FF, trial M)
     - 0
     - -
     - -
     - r33_release_21_trials.rst
   * - r34
     - 9695106
     - both
     - release 2.0: ``make release-2.0`` from a clean checkout; final DEFs
       and LEF abstracts byte-equal to the rebuilds of r30's commit
     - -
     - -
     - -
     - 0
     - -
     - -
     - r34_release_20_rebuild.rst
   * - r35
     - 9695106
     - both
     - release 2.1: ``make signoff`` from a clean checkout with
       ``--record``; both sign-offs PASS with release 2.1's power goals;
       every own check passes but the spread margin (85.0 ps against 85)
     - +66.3 (partition); +78.3 (top)
     - 0
     - +6.3 (partition, shift, FF); +6.4 (top, FF)
     - 0
     - 0
     - 4,949.2 (partition); 5,730.1 (top cells)
     - r35_release_21_signoff.rst
   * - r36
     - 9695106
     - both
     - release 2.1: ``signoff run --release`` for ``dac_channel_2.1`` and
       ``dac_serializer_2.1`` on the r35 build, lock in reach
     - +66.3 (partition); +78.3 (top)
     - 0
     - +6.3 (partition); +6.4 (top)
     - 0
     - 0
     - 4,949.2 (partition); 5,730.1 (top cells)
     - r36_release_21_release.rst
   * - r37
     - c97bff7
     - both
     - release 2.2: ``make signoff`` from a clean checkout with
       ``--record``; both sign-offs PASS with the lock; every own check
       passes but the spread margin (91.0 ps against 85)
     - +66.3 (partition); +44.5 (top)
     - 0
     - +6.3 (partition, shift, FF); +2.1 (top, func, FF)
     - 0
     - 0
     - 4,949.2 (partition); 5,917.4 (top cells)
     - r37_release_22_signoff.rst
   * - r38
     - c97bff7
     - both
     - release 2.2: ``signoff run --release`` for ``dac_channel_2.2`` and
       ``dac_serializer_2.2`` on the r37 build
     - +66.3 (partition); +44.5 (top)
     - 0
     - +6.3 (partition); +2.1 (top)
     - 0
     - 0
     - 4,949.2 (partition); 5,917.4 (top cells)
     - r38_release_22_release.rst
