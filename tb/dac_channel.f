rtl/dac_pkg.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/channel_input.sv
rtl/read_rotator.sv
rtl/overlap_add.sv
rtl/sample_scaler.sv
rtl/skew_delay_line.sv
rtl/gearbox.sv
rtl/word_clock.sv
rtl/word_register.sv
rtl/dac_channel.sv
tb/models/kit_cells.sv
tb/models/clock_gate_cells.sv
tb/dac_channel_tb.sv
