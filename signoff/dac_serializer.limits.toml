# dac_serializer: the transmit DAC serializer top level (corner-turn, register file, clock generation)
kind = "block"
kit = "asap7"

# planned size 19,000 cells; ceiling twice that, since synthesis settings alone move the count by half
cells = 38000

[limits]
# static drop per rail is 3% in all; the top's share, the channel partition keeps 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's assumption for each corner-turn SRAM
macro_mw.fakeram7_64x256 = 3.0

# functional clocks: 1,125 MHz core, setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "clk_cfg*"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.0534]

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

# shaper input on the west edge, 400 ps after the core clock
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# AXI4-Lite on the west edge, 900 ps each way, timed at the forwarded clk_cfg pin
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
against = "pin"

# DAC retimer: 1.6 ns setup and 0.25 ns hold at its pins, against the word clock at its pin
[[timing.port]]
name = "dac*_data*"
modes = ["func"]
output_ns = [-0.25, 1.6]
against = "pin"

# throughput and latency from the sustained workload of the testbench
[[goal]]
figure = "bench_cycles_per_block"
max = 64

[[goal]]
figure = "bench_samples_per_block"
min = 1984

[[goal]]
figure = "bench_latency_cycles"
max = 84
