r24: trial builds of the metal-only change on the top of release 1.2
=====================================================================

Release 1.2 was built again from the committed flow, now from the copies
that the reverse patches make, and its final DEFs came out byte-equal to
run r22's (SHA-256 ``f08b7d1a651bb4d6...`` and ``efe87ae5ba79f1ea...``),
on starts equal to run r17's. The metal stage was then built and changed on
that build several times before the map and the RTL were committed. The
sign-off's checks ran in parts (``--only``) on the trial layouts; the whole
sign-off of release 1.3 is run r25.

Changed cones
-------------

The first comparison found five changed endpoints: read data bit 0 of the
register file, the two new registers and bits 1 of ``axi_rresp`` and
``axi_bresp``. With ``scan_en`` left free and 4,096 patterns, a second draw
found only four: a read handshake of address 0 with the load enable set
falls on about one pattern in a thousand, and that draw had none. The
comparison now holds ``scan_en`` at 0 and draws 32,768 patterns, and the
stage fails unless the five endpoints of ``eco/expected.txt`` appear.

Taken from the new netlist, the cone of read data bit 0 rebuilt most of the
read multiplexer (13 gates). The script now first tries each changed
endpoint as a function of at most four nets of the layout near its old cone.
Read data bit 0 became ``~s0 | d`` of two nets, the old D net and an OR4
that is low only on a read handshake of address 0: two spare cells. Where a
class of input values appears in no pattern, the script prefers a value that
keeps the function unate; the sign-off's equivalence check proves the
result.

Maps and timing
---------------

.. list-table:: New paths at the slow corner, from the metal stage's reports
   :header-rows: 1

   * - map
     - cells
     - wire (um)
     - read data bit 0 setup (ps)
     - into the response registers (ps)
     - at the response ports (ps)
   * - nearest free spare, codes not gated
     - 14
     - not measured
     - +54.0
     - +363.9, +434.7
     - +484.3 (bresp)
   * - shortest total wire
     - 14
     - 1,000
     - +41.3
     - +361.4, +540.6
     - +496.1, +685.9
   * - wire weighted ten times in the read data cone
     - 14
     - 956
     - +54.3
     - +368.8, +535.3
     - +495.5, +686.8
   * - the same, codes ANDed with valid
     - 16
     - 957
     - +54.3
     - +369.2, +535.3
     - +495.3, +517.9
   * - the same, spare buffers on the two nets over 100 um (committed)
     - 18
     - 961
     - +54.6
     - +422.5, +538.3
     - +521.1, +517.1

The map that shortened the total wire put the read data cone in the
``input`` cluster, 100 um west of the read data register, and took 13 ps
from a path that release 1.2 had closed with 54 ps. Nets in the cones of the
layout's own registers now weigh ten times as much, since the new registers
and ports have several hundred picoseconds to spare, and the path is back at
+54.3 ps.

The response codes were first planned without reset and without gating.
The review (M6 in the design review) and the four-state reset check showed
them unknown after reset; gated by the pending-response flag they stayed
unknown while a power-up reset holds clk_cfg, because that flag clears only
at a clock edge. ANDed with the valid outputs, which the reset gates at
once, they read OKAY whenever valid is low, for two more spare cells.

Sign-off checks on the trial layout
-----------------------------------

``signoff run signoff/dac_serializer_metal.toml --only timing,layout,decks,logic``
on the layout of the 16-cell map (the run was stopped before its DRC, clock
and constraint checks ended, once the slew fault below was known)::

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       8 of 8 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst spare_input_NOR2x1_0/A 0.3371 ns (at most 0.32),
                spare_regfile_AOI22x1_0/A2 0.3256 ns (at most 0.32)
   PASS  corners      11 of 11 items passed
   PASS  slack        42 of 42 items passed

The three pins lie on one net: the write response register's QN, which the
map ran 184 um from the ``regfile`` cluster to the gated code in the
``input`` cluster on the flop's own drive. The flow's limits report, which
holds a 290 ps margin, showed it too, with the read decode's net of the same
length at 307 ps, and the metal stage had not looked at that report. The map
now gives every net of the change that spans more than 100 um a spare BUFx2
beside its driver, and the stage fails while the report holds a violation;
with the two buffers the report is clean. The frozen check counted no cell
added, removed, resized or moved, and 34 nets rerouted on that layout. Run
r25 repeats every check on a clean build of the committed map.

Benches
-------

The top bench of release 1.3 was run on the release 1.2 register file in
place of the new one, in Verilator: the ``axi`` (74 errors), ``responses``
(238) and ``reset_cfg`` (1) runs failed and the other eight passed, as in::

   ERROR axi time 29.000 ns cycle 33: read data 44530002, expected 44530003 (address 00)
   ERROR axi time 81.000 ns cycle 91: bresp 00 while bvalid is high, expected 10 for the write to 20
   ERROR responses ... cycle 875: 0 SLVERR responses taken in the unmapped sweep, expected 128
   ERROR responses ... cycle 1141: write to 10 and read of 30 together: bresp 00 and rresp 00 taken, expected 00 and 10

On a copy whose codes were gated by the pending flag instead of valid, the
four-state ``reset_cfg`` and ``responses`` runs failed::

   ERROR reset_cfg time 1.000 ns cycle 1: bresp x0 while bvalid is low under cfg reset, expected OKAY (last write to 00)
   ERROR responses time 1578.000 ns cycle 1777: cfg reset with responses pending: bresp 10 rresp 00 with valid low before any clock edge, expected OKAY

On release 1.3 all eleven runs pass in Verilator and four-state. The
sign-off's function checks of ``dac_serializer-metal`` passed: bench 15 of
15, coverage 100% of lines and 99.31% of branches, mutants 30 of 30 caught
(one more proved equivalent) and 19 of 20 in control logic; the survivor is
mutant 92 of release 1.1 (``resync_pending`` held at 1, proved by ``make
proofs``). That draw held no mutant of the new logic, so a second draw
(``--seed 2``) was run: its one mutant there (the read code's gate
inverted) was caught. Seventeen faults written by hand into a copy of the register file as it
then stood (codes gated by the pending flag), in the decode, the code
registers, their loads, the gating and bit 0, were all caught by the
``responses`` run.

Mishaps
-------

A make of the metal stage in the working copy, before the base flow read its
own copy of the sources, started the release 1.1 flow on the release 1.3 RTL
in the shared build folder. It stopped at placement. The rules of the metal
stage now exist only in the top's make, and the base flow reads
``build/release/1.1``. A call of the own checks from the partition's make
once ran the metal stage with the partition's settings and deleted its
database, for the same reason.
