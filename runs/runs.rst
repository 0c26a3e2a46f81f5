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
