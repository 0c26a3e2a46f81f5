r01: trial synthesis and the delay-line depth
=============================================

The partition was synthesized at the slow corner (LVT and SLVT, 888.889 ps,
registers kept) with ``DELAY_DEPTH`` set to each value below, from the RTL and
scripts of commit dfa21d6 with only the package constant changed. The
specification asks for the depth in the accepted range of 4 to 16 that comes
nearest 25,000 cells a partition.

=====  ======  ========  =====================
depth  cells   area um2  estimated slack (ps)
=====  ======  ========  =====================
4      30,247  4,163.0   -82.9
5      30,549  4,213.9   -25.4
6      29,979  4,189.1   -16.6
7      30,756  4,247.1   -85.3
8      30,626  4,233.3   -78.5
12     32,731  4,471.0   -56.8
16     32,796  4,514.0   -44.8
=====  ======  ========  =====================

The slack is the synthesis estimate with ideal clocks and fan-out wires, before
any repair, and only shows that every depth is near the period.

The depth moves the count by less than the planned estimate suggested, because
a ``DELAY_DEPTH``:1 selection on 992 bits maps to a few AND-OR cells a bit
whatever the depth. From 4 to 8 the counts differ by less than the run-to-run
spread of the mapping. The bulk of the partition is elsewhere: 6,809 flops at depth 6,
about 3,600 inverters behind flops that have only an inverted output, and the
read rotation, overlap-add and scaling arithmetic.

``DELAY_DEPTH`` is set to 6, the nearest to 25,000 (29,979 cells, 20% over the
estimate). Offsets then run from 0 to 5 sub-lane samples. Depth 6 is also the
smallest that still holds the offset of 5 used in the specification's idle-word
case. The partition stays above its estimate with no function cut or added;
the partition ceiling of the specification is 50,000 cells, and synthesis may
hold 1.5 times that.

The test cases were regenerated for the new depth; their latency figures did
not change (80, 83, 82 and 81 cycles by word phase).
