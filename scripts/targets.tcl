# specification targets read by the own checks; times in ps, lengths in um

# timing: slack at or above zero
set target(setup_slack_ps) 0
set target(hold_slack_ps) 0

# clock skew, as the spread of clock arrival at flops
set target(partition_skew_ps) 80
set target(hierarchy_skew_ps) 100
set target(crossing_skew_ps) 100

# insertion delay from the clk_tx port, slow corner
set target(clk_tx_top_insertion_ps) 350
set target(clk_tx_partition_insertion_ps) 595
set target(clk_cfg_insertion_ps) 420
set target(clk_dac_insertion_ps) 714

# forwarded word clocks at the four dac<n>_clk ports, each corner
set target(word_clock_spread_ps) 50

# cells and area
set target(slvt_share_pct) 35
set target(partition_utilization_pct) 56
set target(partition_channel_um) 12
