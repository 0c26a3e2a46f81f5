# scan_clk reaches every flop through the root clock mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# the bypassed /2 divider passes scan_clk out on cfg_clk
create_generated_clock -name scan_clk_cfg -source [get_ports scan_clk] -divide_by 1 [get_ports cfg_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: test_mode high puts scan_clk on the root mux and bypasses every divider
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan_en high makes every scan flop take its SI input
set_case_analysis 1 [get_ports scan_en]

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
set shift_clock [at_mean_arrival scan_clk]

# every input and output, 30% of the shift cycle outside
set data_inputs [get_ports {in_* axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready scan_in*}]
set data_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* scan_out* dac*_data*}]
set_input_delay {*}$shift_clock -max 3000 $data_inputs
set_input_delay {*}$shift_clock -min 0 $data_inputs
set_output_delay {*}$shift_clock -max 3000 $data_outputs
set_output_delay {*}$shift_clock -min 0 $data_outputs

# the partitions' timing views are written in functional mode and show dac<n>_clk as a register output, so here it is timed as data
set_output_delay {*}$shift_clock -max 3000 [get_ports dac*_clk]
set_output_delay {*}$shift_clock -min 0 [get_ports dac*_clk]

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
# them at its next cfg_clk edge, so that path gets one clk_cfg cycle: in shift mode that is one cycle of
# scan_clk, which then clocks the register file. The output delay counts within it.
set axi_gated_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid axi_bresp[1] axi_rresp[1]}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $axi_gated_outputs
