r25: release 1.3, built and signed off from a clean checkout of 1d26850
=======================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once from a clean
clone of commit 1d26850, with an empty build folder. It made the sources of
releases 1.2 and 1.1 by the reverse patches, rebuilt both levels of release
1.1 from the copy and found their final DEFs and route reports equal to run
r17's, made the ECO of release 1.2 and found the top's final DEF equal to
run r22's, made the metal-only change of release 1.3, wrote the hand-off
views, ran the whole sign-off of ``dac_channel-eco`` and
``dac_serializer-metal`` and then every own check on the layouts of release
1.3, in 49 minutes, and exited 0. The layouts came out 8 minutes after the
start; the top's sign-off took most of the rest.

An earlier start of the same command on the same commit was stopped by the
machine's memory limit during the top's sign-off, because two further
sign-off runs of this session (a timing run of release 1.2 and a power run)
shared the machine with it. Its clone and build were deleted, and the run
above started from a new clone and an empty build with nothing else running.

Verdicts
--------

::

   dac_channel_eco: SIGNOFF PASS dac_channel-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   dac_serializer_metal: SIGNOFF PASS dac_serializer-metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Starts and the change
---------------------

::

   start dac_channel final.def d77251d5...4165, release 1.1 d77251d5...4165
   start dac_serializer final.def 12a0020e...ac5a, release 1.1 12a0020e...ac5a
   eco: dac_channel changed as expected
   eco: dac_serializer changed as expected
   start dac_serializer final.def efe87ae5...e596, release 1.2 efe87ae5...e596
   eco_spares: 5 endpoints changed, 2 new registers, 12 layout nets read, 10 cone gates, resubstituted ['u_axi_regfile.read_data[0]$_DFFE_PP_/D']
   eco: dac_serializer metal changed as expected
   eco_spares: _05_ spans 184.5 um, buffered by spare_regfile_BUFx2_0
   eco_spares: register1_qn spans 184.0 um, buffered by spare_regfile_BUFx2_1
   eco_spares: 18 spare cells used in 3 clusters
   spare cells used 18
   pins moved 55
   nets touched 36
   cells added 0, removed 0, moved 0, resized 0

The derived map equals ``eco/spare_map.txt``, and the top's final DEF of
release 1.3 (SHA-256 ``e98d8e28779cdee7...``) equals that of run r24's last
trial build. The frozen check counts 39 nets rerouted where the stage's report
counts 36 touched nets; the three others were not traced.

New paths at the slow corner (``metal.new_setup.txt``), setup slack::

   axi_araddr[3] to u_axi_regfile.read_data[0] (the ID bit)          +54.6 ps
   axi_araddr[7] to spare_input_SDFHx1_0 (read response register)    +422.5 ps
   axi_awvalid to spare_regfile_SDFHx1_0 (write response register)  +538.3 ps
   to axi_rresp[1]                                                  +517.1 ps
   to axi_bresp[1]                                                  +521.1 ps

and hold at the fast corner: +26.5 ps into the read response register,
+50.3 ps into the write response register, +30.8 ps at ``axi_rresp[1]``.

Sign-off figures
----------------

=======================  ==================  ========================
figure                   ``dac_channel-eco``  ``dac_serializer-metal``
=======================  ==================  ========================
cells added / removed    162 / 0 (ECO 1.2)   0 / 0
cells resized / moved    0 / 0               0 / 0
nets rerouted            706 (ECO 1.2)       39
placed cells             35,173              46,406
cell area                5,092.8 um2         5,792.8 um2
worst setup slack        +43.8 ps            +53.5 ps (func, SS)
worst hold slack         +3.8 ps (shift, FF) +4.7 ps (func, FF)
static drop              0.246% (1.72 mV)    2.24% (15.71 mV)
power at TT              20.0 mW             242.4 mW
router / DRC violations  0 / 0               0 / 0
=======================  ==================  ========================

The partition's figures equal run r22's, since its layout is release 1.2's.
The top's worst slack by mode and corner, release 1.2 (its top as run r22
built it, timed again with ``signoff run signoff/dac_serializer_eco.toml
--only slack`` on a build whose final DEF has r22's SHA-256) against
release 1.3 (this run):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.2 / 1.3 (ps)
     - hold, 1.2 / 1.3 (ps)
     - output setup, 1.2 / 1.3 (ps)
     - output hold, 1.2 / 1.3 (ps)
   * - func, SS
     - +54.3 / +53.5
     - +26.8 / +26.8
     - +216.8 / +217.8
     - +66.4 / +65.0
   * - func, TT
     - +176.0 / +176.2
     - +16.8 / +16.8
     - +345.6 / +345.6
     - +43.0 / +41.7
   * - func, FF
     - +246.1 / +246.3
     - +3.0 / +4.7
     - +410.8 / +410.5
     - +29.7 / +28.3
   * - shift, SS
     - +6049.7 / +5945.6
     - +26.4 / +25.2
     - +6142.2 / +6143.1
     - +93.1 / +94.5
   * - shift, TT
     - +6229.8 / +6163.1
     - +16.8 / +16.8
     - +6271.4 / +6272.1
     - +60.0 / +61.3
   * - shift, FF
     - +6335.2 / +6287.3
     - +7.3 / +7.4
     - +6336.5 / +6336.8
     - +39.9 / +40.9

The worst setup path at SS is a shaper input in both releases (``in_start``
to ``rotate_select[8]``) and lost 0.8 ps; it does not touch the change, and
the cause was not traced. The worst hold end at FF moved from a
``channel_scale`` to a ``channel_offset`` clk_cfg crossing and rose by
1.7 ps. The clk_cfg leaves that took the two spare flops' clock pins drive
register file flops, and the latest clk_cfg arrival at a flop rose from
262.7 ps (r22) to 266.8 ps. Every other figure is within 1.4 ps of release
1.2's or better, except the setup of the shift mode, which lost up to
104 ps and keeps over 5.9 ns.

Own checks
----------

::

   check-flat-timing        pass   setup +43.2; hold func SS / FF +27.4 / +4.9, shift SS / FF +21.1 / +5.9
   check-clock-skew         pass   clk_tx across the levels 76.3 / 69.4 ps; clk_cfg to clk_tx 66.4 ps; clk_tx to clk_dac 59.9 ps
   check-insertion-delay    pass   clk_tx top 339.6, partition 394.9, clk_cfg 266.8, clk_dac 455.3 ps
   check-word-clocks        pass   2.6 / 2.3 ps (SS / FF, late)
   check-slvt-share         pass   4.9% / 27.3%
   check-partition-area     pass   55.1%; channels 10.800 um
   check-dividers           pass
   check-scan-shift         pass   8 and 40 chains
   check-reset-x            pass
   check-pin-order          pass

DAC timing view: hold margin 651.6 ps and setup margin 926.8 ps at the
worst channel and corner, as in release 1.2. The 124 register file flops on
clk_cfg that the checks count include the two spare flops.

Layout picture
--------------

``images/r25_dac_serializer.png`` is the routed top of release 1.3. The
change is 39 nets on the west half, too short to see at this scale.

Unchecked
---------

The sign-off's DRC drew 429 of the top's 2,145 windows, as in the runs
before; the change's wires may lie outside them. The project has no
pattern generator, so the scan coverage of the two non-scan registers was
argued (specification, Scan of release 1.3), not measured.
