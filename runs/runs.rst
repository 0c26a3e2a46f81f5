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
