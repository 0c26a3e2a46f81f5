include = "signoff/dac_serializer.limits.toml"
design = "design.json"

[vars]
channel_views = "build/dac_channel"

[files]
synth = "build/dac_serializer/synth.v"
def = "build/dac_serializer/final.def"
gds = "build/dac_serializer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dac_serializer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dac_serializer.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "dac_channel"
lef = "$channel_views/dac_channel.lef"
gds = "build/dac_channel/final.gds"
lib = { slow = "$channel_views/dac_channel_slow.lib", typical = "$channel_views/dac_channel_typical.lib", fast = "$channel_views/dac_channel_fast.lib" }

# every port: a 4x buffer outside, and a chip-level wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports carry nothing outside shift, 10% of the core cycle outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0889]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0889]

# shift: 30% of the scan clock period outside, each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement; the RTL declares the scan ports and ties the outputs low"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins; each is asserted at once and released through a two-flop synchronizer in every domain it enters (tx_rst_n on the core clock, cfg_rst_n on the core clock and on clk_cfg)"
