r27: power breakdown of release 1.3 and trial builds of the clock gates
=======================================================================

Release 2.0 starts from the power reports of run r25, the sign-off of
release 1.3. ``scripts/power/breakdown.py`` classes every instance of
``power/instances.tsv`` by unit and register group and fails unless the rows
add up to the report's total. The load duties come from the workload runs
of both benches with ``tb/load_duty_monitor.sv`` bound in
(``make load-duty``). No layout was judged on these figures alone: each
trial below was built through routing with the committed flow and read with
the project's own clock and timing checks, and the partition's first build
with the sign-off's power check.

Breakdown of release 1.3
------------------------

The partition drew 20.0 mW, of which 10.27 mW in its flops and 3.35 mW in
its clk_tx tree. Most of a flop's power is internal power at its clock pin,
drawn at every edge.

.. list-table:: Partition register groups, run r25, with their duty on the steady workload
   :header-rows: 1

   * - group
     - flops
     - power (mW)
     - load duty
   * - gearbox head word
     - 992
     - 1.490
     - 0.470 (union of its loads)
   * - skew delay line staged word
     - 992
     - 1.471
     - 0.250
   * - gearbox second word
     - 992
     - 1.435
     - 0.854
   * - overlap-add sum
     - 544
     - 1.343
     - every cycle
   * - input register
     - 512
     - 1.295
     - every cycle
   * - overlap tails, first and second row
     - 512 + 512
     - 0.672 + 0.672
     - 0.016 each
   * - scaler codes
     - 256
     - 0.629
     - every cycle
   * - word register (clk_dac)
     - 992
     - 0.496
     - every word edge
   * - gearbox spill
     - 224
     - 0.302
     - 0.048
   * - history and active offset
     - 172
     - 0.255
     - 0.250

The top drew 242.4 mW: 80.0 mW in the four partitions (each counted with
its own run), 51.4 mW in the SRAMs by their Liberty and 48.0 mW assumed for
them, and 63.0 mW in its own cells. Of these, repair buffers took 34.4 mW
(17,169 ``rebuffer`` and 2,479 ``load_slew`` cells), mostly on the write
rotation into the SRAM data pins and on ``row_data`` to the partitions. The
input and read registers load in every cycle of the workload, and the
config shadow (0.12 mW) and register file (0.08 mW) together could save at
most about 0.2 mW, so the top has no clock gate (specification, Power).

Trial builds
------------

Each row is one build of both levels through routing, read by
``check-clock-skew``, ``check-insertion-delay`` and, from T9 on,
``check-flat-timing``. The spread is that of clk_tx across the levels, on
mid arrivals, at SS and FF (limit 100 ps); the insertion is the top's
latest register at SS (limit 350 ps).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - partition tree (CTS report)
     - spread (ps)
     - top insertion (ps)
     - outcome
   * - T1
     - 22 gates (ICGx1 LVT), one at each group's root
     - 158.0 to 176.0 ps, 6 levels (r25: 145.5 to 148.5, 5 levels)
     - 128.2 / 105.0
     - 318.7
     - partition power 14.79 mW (sign-off power check); spread missed
   * - T2
     - ICGx4 SLVT gates; finer last delay cell at the top's root
     - partition mean 167.3 ps (routed, flow report)
     - 101.3 / 88.6
     - 325.9
     - spread missed by 1.3 ps
   * - T3
     - top tree bound to 20 ps of skew
     - unchanged
     - 113.5 / 93.6
     - 326.9
     - the top's tree came later, its earliest registers did not
   * - T4
     - 72 gates of about 64 registers each
     - 173.2 to 200.4 ps, 7 levels
     - not built
     - not built
     - the tree still buffered behind every gate; dropped
   * - T5
     - partition tree bound to 10 ps of skew
     - 171.3 to 188.5 ps
     - not built
     - not built
     - dropped
   * - T6
     - partition clusters of 120 and 60 um, or of 48 sinks
     - 155.0 to 176.5 ps at best
     - not built
     - not built
     - no gain
   * - T7
     - BUFx24 at the partition's root
     - 161.4 to 183.7 ps
     - not built
     - not built
     - dropped
   * - T8
     - partition branch at the top: one or three repeaters, BUFx24 cells, or a buffer at each partition pin
     - unchanged
     - 108.8 to 116.5
     - 330 to 346
     - the two-repeater branch of release 1.3 stays
   * - T9
     - top core tree aim of 356 or 362 ps on the step's estimate
     - unchanged
     - 90.9 or 80.6
     - 349.0 or 350.9
     - too close to or over the insertion limit
   * - T10
     - top core tree delay cells BUFx12 and BUFx16f SLVT, aim 351 ps
     - unchanged
     - 95.4 / 81.0
     - 342.8
     - kept
   * - T11
     - shift hold pad margin 6 ps in the partition (first whole sign-off, run r28)
     - 171 to 188 ps
     - 102.5 / 87.0
     - 347.3
     - the input registers had taken the SLVT cells too and landed 10 ps early
   * - T12
     - input registers back on their own LVT cells
     - unchanged
     - 88.4 / 79.8
     - 343.4
     - flat hold in shift mode at FF -0.6 ps (staging to word register)
   * - T13
     - shift hold pad margin 10 ps
     - unchanged
     - 84.9 / 72.3
     - 345.2
     - every own check passed; the committed flow
   * - T14
     - partition straps from the core's west edge, spare cells at both levels
     - partition 5 ps later
     - 101.5 / 91.2
     - 343.5
     - spread missed; not taken
   * - T15
     - spare cells at both levels, straps as before
     - unchanged
     - 88.9 / 76.9
     - 348.0
     - 2 ps of insertion margin left; not taken
   * - T16
     - T15 with the input registers aimed 4 or 8 ps ahead of the others
     - unchanged
     - 86.5 or 103.7
     - 348.0 or 346.6
     - not taken
   * - T17
     - spare cells at the top alone, partition of T13
     - unchanged
     - 110.4 / 91.7
     - 335.2
     - spread missed; not taken

The gates add a level to the partition's clk_tx tree: the tree builder puts
each gate about 60 ps down the tree and a root buffer and leaves behind it,
and balances the free sinks against the gated branches, so every partition
register lands about 20 ps later than in release 1.3. That takes most of
the room that release 1.3 had between the spread across the levels and the
top's insertion limit (76.3 ps and 339.6 ps in r25). The committed flow
(T13) leaves 15.1 ps on the spread and 4.8 ps on the insertion. The trials
show a build-to-build scatter of about 10 ps in both, from the quantized
delay cells at the top's roots, so a change anywhere in either layout can
push one of them over its limit.

Not taken
---------

The partition's straps from the core's west edge (T14) moved the
partition's registers 5 ps later and the spread over its limit, and spare
cells at both levels (T15, T16) left at most 2 ps of the top's insertion
margin, and at the top alone (T17) moved the spread over its limit. Both stay
out of release 2.0; its partition keeps the straps of release 1.x without
the stubs of release 1.2, and neither level has spare cells (README, Open
items).
