set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer M4
set target_utilization 0.56

set macro_row_halo_x 0
set macro_row_halo_y 0

# a chain of four flops is overlong here, so that a short case reaches the length limit
set scan_chains {clk_tx 7 clk_dac 1}
set scan_chain_limit 3

set supply_pin_layers M5
