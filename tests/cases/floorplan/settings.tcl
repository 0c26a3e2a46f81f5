# settings that break the targets, sourced after the level's own
set target_utilization 0.60
set signal_layers M2-M9
set scan_chains {clk_tx 9}
set scan_chain_limit 1200
set reserved_m7_share 0.30
set partition_channel 12.96
