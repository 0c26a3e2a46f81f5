r02: first placement of both levels
===================================

Both levels went from the RTL of commit 4051f5e (``DELAY_DEPTH`` still 8) through
synthesis, floorplan, power grid, scan swap, global placement, scan stitching
and placement repair with the flow of commit d4020f2, four threads, ideal
clocks, at the slow corner with 5% derates and 3% setup uncertainty. A trial
global route followed on each placed database.

===================================  ===========  ==============
figure                               dac_channel  dac_serializer
===================================  ===========  ==============
cells after synthesis                30,626       17,713
cells after placement                31,350       33,037
setup WNS after placement (ps)       +90.7        +84.3
setup TNS after placement (ps)       0            0
utilization                          51.9%        34.7% (macros in)
SLVT share                           2.0%         16.6%
trial global route, overflow         none         none
trial global route, WNS (ps)         +88.7        -3.1 (TNS -5.1)
===================================  ===========  ==============

The partition outline came out at 78.19 by 125.28 um from the synthesized area
plus the scan swap and 10% for tree and repair at 56%, a little wider than the
plan's 70 um, because the plan's own allowances give 59.8% in 70 by 125 um.

At the top the worst path after the trial route ran from
``u_input_port.rotate_select[5]`` through the write rotator to a set B bank
1 SRAM, with ideal clocks. Timing-driven placement added about 15,000
inverters and buffers on the 2,048-bit write and read buses, which took the
top from 17,713 to 33,037 cells.

The tightest routing spot was 120% at column A's pin edge (1.9% of the die
above 100%), and 110% at the partition's west pin cluster. Both were left for
the next run, which reordered the partition's west pins by sub-lane.

Not run: clock trees, routing, sign-off checks on the layout.
