include = "signoff/dac_channel.limits.toml"
name = "dac_channel-2.2"
design = "designs/release_2.0/dac_channel.json"

[files]
synth = "build/dac_channel/synth.v"
def = "build/dac_channel/final.def"
gds = "build/dac_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dac_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dac_channel.shift.sdc"]

# every port: a 4x buffer outside, and the short wire to the top's own port or buffer
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# inputs from the top's read registers, 60% of the core cycle from the mean clock arrival
[[timing.port]]
name = "tx_rst"
modes = ["func"]
input_ns = [0.0, 0.5333]

[[timing.port]]
name = "word_sync"
modes = ["func"]
input_ns = [0.0, 0.5333]

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 0.5333]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5333]

# DAC retimer: 1.6 ns setup and 0.25 ns hold at its pins, against the forwarded word clock
[[timing.port]]
name = "dac_data*"
modes = ["func"]
output_ns = [-0.25, 1.6]
against = "pin"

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

# release 2.1's own goal, which release 2.2 keeps: release 2.0's power (14.77 mW at TT on the workload, run r30) held with the
# spare cells in
[[goal]]
figure = "power_mw"
max = 15.0
