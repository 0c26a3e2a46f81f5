rtl/dac_pkg.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sram_bank.sv
rtl/input_port.sv
rtl/write_rotator.sv
rtl/corner_turn.sv
rtl/axi_regfile.sv
rtl/config_shadow.sv
rtl/clock_generator.sv
rtl/channel_input.sv
rtl/read_rotator.sv
rtl/overlap_add.sv
rtl/sample_scaler.sv
rtl/skew_delay_line.sv
rtl/gearbox.sv
rtl/word_clock.sv
rtl/word_register.sv
rtl/dac_channel.sv
rtl/dac_serializer.sv
tb/models/fakeram7_64x256.sv
tb/models/kit_cells.sv
tb/models/clock_gate_cells.sv
tb/dac_serializer_tb.sv
