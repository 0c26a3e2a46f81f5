create_clock -name clk_tx -period 888.889 [get_ports clk_tx]
set_clock_uncertainty -setup 26.7 [get_clocks clk_tx]

# the register file hangs from the bypass mux behind the /2 divider flop, so the configuration clock starts on that mux output
create_generated_clock -name clk_cfg -source [get_ports clk_tx] -edges {1 3 5} [get_pins u_clock_generator.u_cfg_mux.u_mux/Y]

# configuration clock at the management bridge
create_generated_clock -name clk_cfg_out -source [get_pins u_clock_generator.u_cfg_mux.u_mux/Y] -master_clock clk_cfg -divide_by 1 [get_ports cfg_clk]
set_clock_uncertainty -setup 53.4 [get_clocks {clk_cfg clk_cfg_out}]

# word clocks at the DAC ports, through the forwarded clock arc of each partition
foreach channel {0 1 2 3} {
    create_generated_clock -name clk_dac$channel -source [get_ports clk_tx] -master_clock clk_tx -edges {7 11 15} [get_ports dac${channel}_clk]
}
set_clock_uncertainty -setup 106.7 [get_clocks clk_dac*]

set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: test_mode low puts clk_tx on the root mux and keeps the /2 divider off its bypass
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan_en low makes every scan flop take its D input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the corner-turn SRAM has a typical view only, so its delays get 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_tx]

# shaper input
set_input_delay {*}$core_clock -max 400 [get_ports in_*]
set_input_delay {*}$core_clock -min 0 [get_ports in_*]

# scan ports carry nothing outside shift, 10% of the core cycle outside
set_input_delay {*}$core_clock -max 88.9 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 88.9 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# AXI4-Lite, against the configuration clock at its pin
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay -clock clk_cfg_out -max 900 $axi_inputs
set_input_delay -clock clk_cfg_out -min 0 $axi_inputs
set_output_delay -clock clk_cfg_out -max 900 $axi_outputs
set_output_delay -clock clk_cfg_out -min 0 $axi_outputs

# DAC retimers, at their pins against the word clocks
foreach channel {0 1 2 3} {
    set_output_delay -clock clk_dac$channel -max 1600 [get_ports dac${channel}_data*]
    set_output_delay -clock clk_dac$channel -min -250 [get_ports dac${channel}_data*]
}

# The partition's timing view shows dac<n>_data as an arc from clk_tx, because its word register clock is divided
# inside. That register takes only the clk_tx edge at which clk_dac rises, three core cycles before the forwarded
# edge that samples the word, and holds until the next such edge four cycles later. Setup is therefore counted
# from three core cycles before the capture edge and hold from the launch after it. The partition times the same
# path against clk_dac and clk_dac_out with no exception, and the testbench asserts that each word changes only at
# the core clock edge that follows a rising edge of its dac<n>_clk by one cycle.
set_multicycle_path -setup -start 3 -from [get_clocks clk_tx] -to [get_ports dac*_data*]
set_multicycle_path -hold -start 3 -from [get_clocks clk_tx] -to [get_ports dac*_data*]

# Asynchronous resets. The timer searches through the clear arcs of the synchronizer flops, so that every path
# of an assertion is timed: each reset port reaches its synchronizers and, through their clear arcs, the one
# ordinary flop after each; cfg_rst_n also reaches the AXI ready and valid outputs and bit 1 of the response
# codes through the output gates of the register file. No other register input is reached; the project's
# reset-path check holds that. Assertion must land at the synchronizers and their flops within one core cycle.
# Release is synchronized, so there is no hold requirement.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {tx_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {tx_rst_n cfg_rst_n}]

# The gated AXI outputs fall with the clk_cfg synchronizer's output, before any clock edge, and the bridge sees
# them at its next cfg_clk edge, so that path gets one clk_cfg cycle, two core cycles. The output delay counts
# within it.
set axi_gated_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid axi_bresp[1] axi_rresp[1]}]
set_max_delay 1777.778 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $axi_gated_outputs
