create_clock -name clk_tx -period 888.889 [get_ports clk_tx]
set_clock_uncertainty -setup 26.7 [get_clocks clk_tx]

# the word registers hang from the bypass mux behind the /4 divider flop, so the word clock starts on that mux output
create_generated_clock -name clk_dac -source [get_ports clk_tx] -edges {1 5 9} [get_pins u_word_clock.u_clk_dac_mux.u_mux/Y]

# word staging to word register: the staging registers load only at a core edge where the word
# phase becomes 3, and the word clock rises only where it becomes 0, so no load falls on a word
# clock edge or on the core edge after one (a resync reload gives exactly two core edges, proved
# for every start state and word_sync sequence by the staging_hold proof of make proofs). Hold
# is checked against the load two core cycles after the capture edge; setup stays single-cycle.
set_multicycle_path -hold 2 -start -from [get_cells {*u_skew_delay_line.staged*}] -to [get_cells {u_word_register.word*}]

# forwarded word clock, from its own divider flop one core cycle ahead of clk_dac
create_generated_clock -name clk_dac_out -source [get_ports clk_tx] -edges {7 11 15} [get_ports dac_clk]
set_clock_uncertainty -setup 106.7 [get_clocks {clk_dac clk_dac_out}]

set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: test_mode low keeps every divider on its flop and off the clk_tx bypass
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan_en low makes every scan flop take its D input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_tx]

# read registers of the top, 60% of the core cycle
set top_inputs [get_ports {tx_rst word_sync row_valid row_first row_rotate* row_data* cfg_scale* cfg_offset*}]
set_input_delay {*}$core_clock -max 533.333 $top_inputs
set_input_delay {*}$core_clock -min 0 $top_inputs

# scan ports carry nothing outside shift, 10% of the core cycle outside
set_input_delay {*}$core_clock -max 88.9 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 88.9 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# DAC retimer, at its pins against the forwarded clock
set_output_delay -clock clk_dac_out -max 1600 [get_ports dac_data*]
set_output_delay -clock clk_dac_out -min -250 [get_ports dac_data*]
