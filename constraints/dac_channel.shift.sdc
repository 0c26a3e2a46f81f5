create_clock -name scan_clk -period 10000 [get_ports clk_tx]

# the bypassed word clock divider passes scan_clk out on dac_clk
create_generated_clock -name scan_clk_out -source [get_ports clk_tx] -divide_by 1 [get_ports dac_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: test_mode high bypasses both dividers, so every flop runs on scan_clk
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan_en high makes every scan flop take its SI input
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]

# every input and output, 30% of the shift cycle outside
set data_inputs [get_ports {tx_rst word_sync row_valid row_first row_rotate* row_data* cfg_scale* cfg_offset* scan_in*}]
set_input_delay {*}$shift_clock -max 3000 $data_inputs
set_input_delay {*}$shift_clock -min 0 $data_inputs
set_output_delay {*}$shift_clock -max 3000 [get_ports {scan_out* dac_data*}]
set_output_delay {*}$shift_clock -min 0 [get_ports {scan_out* dac_data*}]
