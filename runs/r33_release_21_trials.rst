r33: release 2.1, the clk_tx budget and the trials of the new distribution
==========================================================================

The machine that held run r30's builds was replaced before this run, and
r30's records give no SHA-256 of its final layouts. Release 2.0 was built
again from clean clones of r30's commit (60d06fe) and of 8c39862, whose flow
files are those of 60d06fe, with ``make release-2.0 THREADS=8``: both gave
the same final DEFs (SHA-256 ``820d73f032c6857b...`` for the partition,
``676735fdd6013420...`` for the top), and the own clock checks on them read
r30's figures to 0.1 ps: spread across the levels 84.9 / 72.3 ps at SS / FF,
clk_cfg crossing pairs 91.8 ps, clk_dac 46.6 ps, top insertion 345.2 ps.
That build stands for r30 below.

Budget of release 2.0
---------------------

``make clock-budget`` on that build (tables in doc/plan.rst, Clock tree,
Release 2.1 budget). The latest top register, a ``row_data`` bit, is at
345.2 ps late at SS: 41.9 ps to the root mux, two delay cells (51.5 ps) and
seven tree levels (251.8 ps). The latest partition register, gearbox
``second[82]`` of sub-lane 2, is at 417.1 ps: the partition branch reaches
the pin at 228.6 ps, three tree buffers 99.2 ps, the clock gate 28.0 ps and
two buffers behind it 61.3 ps. The earliest free partition register (the
scaler) passes five buffers in 160.9 ps from the same pin. The register file
is at 245.7 ps, its divider at the clock entry.

Trials at the partition
-----------------------

Judged at the clock step on the step's estimate, on the partition alone
(latest clk_tx register, every register counted):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - latest register (ps)
     - decision
   * - P0
     - release 2.0's partition tree, spare cells in
     - 190.1 (gated), 181.5 (free)
     - kept
   * - P1
     - hand-built trees: gates at the root and balanced free branches,
       three or four levels (tried before trial A)
     - 190 to 224
     - dropped
   * - P2
     - each gate moved up the tree while its registers land more than 3 ps
       after the free ones, delay cells ahead where early
     - 197.6
     - dropped, code kept off (``hoist_gates``)
   * - P3
     - ICGx8DC in place of ICGx4 at every gate
     - 191.7 (gated 189.2, free registers 5 ps later)
     - dropped
   * - P4
     - the tree builder's copies of clock gates (``-clone_clock_gates``)
     - 190.1, no copy made
     - dropped
   * - T14
     - partition straps from the core's west edge (M5 offset 0 um)
     - 207.7; routed 17.8 ps later at the partition's registers
     - not taken (below)

Trials at the top
-----------------

Each trial is a whole top layout with the partition of P0, measured by the
own clock checks (mid arrivals for the spread, late arrival for the
insertion, SS unless named):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top insertion (ps)
     - spread SS / FF (ps)
     - clk_cfg pairs (ps)
     - decision
   * - A
     - spare cells at both levels; leaves evened at the clock step; clk_cfg
       tap 10 ps ahead of the core registers' mean; step aim 335 ps on the
       estimate, finer delay cell kinds
     - 315.8
     - 106.9 / 93.3
     - 15.6
     - the tree alone read 329.2 ps on the estimate, so no delay cell went
       in; 13.4 ps between estimate and routes
   * - B
     - aim 343 ps on the estimate
     - -
     - -
     - -
     - stopped at the clock step: still no delay cell
   * - C
     - aim 348 ps on the estimate (one cell, BUFx12f_L)
     - 337.3
     - 87.4 / 76.3
     - 28.5
     - the input registers' tree landed latest; 16.0 ps between estimate
       and routes
   * - D
     - routed landing, aim 333 ps: root cells' kinds and early leaves on
       the extracted wires, leaves judged by their mean
     - 336.5
     - 88.4 / 76.9
     - 31.1
     - leaves resized against their mean passed the aim with their latest
       registers
   * - E
     - leaves judged by their latest of eight registers, SRAM clock leaves
     - 337.0
     - 88.3 / not read
     - -
     - the SRAM step took the dividers at the clock entry as the earliest
       register and moved no SRAM leaf
   * - F
     - leaves judged by all their registers, dividers left out, aim 332 ps
     - 337.1
     - 84.4 / 77.5
     - 30.4
     - routing the touched nets again moved the latest register 2 to 3 ps
   * - G
     - 3 ps kept for the new routes, leaves pushed past the aim brought
       back, threshold voltage swaps after the final route
     - 331.6
     - 88.0 / 79.5
     - -
     - the top 4 ps earlier, the spread over 85 ps
   * - H
     - two landing passes, 1.5 ps kept
     - 331.9
     - 85.8 / 78.2
     - 31.2
     - the in-flow figure matched the check to 0.1 ps
   * - I
     - aim 334 ps
     - 334.2
     - 81.4 / 75.9
     - 31.2
     - all release 2.1 margins met; one shaper input with two hold cells
   * - J
     - I with the setup slack beyond 40 ps handed to power at global route
     - 334.2
     - 83.4 / 78.2
     - -
     - margins met: SLVT share 29.1% to 18.6%, top's own power 60.6 to
       58.7 mW, setup WNS 63.4 ps as in I
   * - K
     - J with the spare clusters on the median place of their logic, leaves
       that drive registers alone, root kinds from BUFx24 SLVT to BUFx3
       LVT, leaves lifted to the aim itself
     - 334.0
     - 92.7 / 80.9
     - -
     - the median anchors moved the top's placement and tree (8 ps later
       on the estimate); an input path missed setup by 5.5 ps
   * - L
     - K with the leaves lifted towards the latest leaf, as in I
     - 334.0
     - 92.7 / 80.9
     - -
     - the same layout as K: the latest leaf stood at the aim
   * - M
     - I with the leaf filter, the wider root kinds, SRAM leaves alone among
       the macros and one hold cell on each shaper input; mean anchors, no
       power recovery
     - 334.2
     - 85.0 / 77.4
     - 38.1
     - the flow of release 2.1: every own check passed but the spread at
       SS, 85.0 ps against its 85 ps margin; flat timing passed (setup
       +63.4 ps, hold +15.1 / +3.3 ps worst, shift included), one shaper
       input brought back to one hold cell

The partition's registers come 3 ps earlier from trial I on (378.1 ps against
381.3 ps mid at SS), since the landing reroutes the clock entry net, which
also feeds the partition branch.

Items of release 2.0 that were not taken
----------------------------------------

* Partition straps from the core's west edge (T14, M5 straps at offset 0
  in place of 2.7 um). Sign-off's static drop (``--only ir``) read
  0.444% (3.11 mV) on VDD before and 0.349% (2.45 mV) after, against
  0.5%. The partition's tree landed 10 to 13 ps later at the clock step
  (166.4 to 189.1 ps against 158.0 to 176.0 ps), and with trial I's top the
  flat clock check read the spread across the levels at 99.1 / 89.7 ps
  (SS / FF) against 85. Not taken.
* SLVT back to LVT where slack allows (trial J). ``--only power`` on
  the top, which counts the partitions and SRAMs from their views, read
  the top's own cells at 65.98 mW on the rebuilt r30 (clock 4.97,
  sequential 12.34, combinational 48.66), 60.62 mW in trial I and
  58.68 mW in trial J, with every margin met in J. Trial K took it with the
  median anchors and missed setup by 5.5 ps on a path from a top input port
  to ``u_input_port.rotate_select[20]``; which of the two
  changes caused the miss was not found before the release build, so the
  recovery is left out of release 2.1 and listed as open.
* The shaper input port cell: r30 had 282 shaper inputs with a setup or
  slew repair cell behind the HB3xp67 port buffer; trials I and M have 29,
  since the clock landing moved the input registers' tree. The port cell
  itself was not changed or tried.

The trial builds were scratch builds, at 8 threads like the release
build; layout pictures of the trials were not kept, and the release
build's is in its record (r35).
