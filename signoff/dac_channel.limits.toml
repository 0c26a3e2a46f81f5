# dac_channel: one DAC channel partition, hardened once and placed four times
kind = "block"
kit = "asap7"

# planned size 25,000 cells at a delay-line depth of 8; ceiling twice that
cells = 50000

[limits]
# the partition's share of the 3% static drop per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "clk_dac*"
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.1067]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at RTL freeze: the partition's cells and taps (about 5,181 um2 when the RTL froze) at
# 56% utilization need 9,252 um2 of core rows, 74.74 um wide in whole 0.432 um site columns by
# 124.2 um; with the core margins that is a 9,688 um2 die. The ceiling allows one more column,
# no growth beyond it.
[[goal]]
figure = "die_area_um2"
max = 9750
