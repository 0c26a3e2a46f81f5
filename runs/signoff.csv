name,figure,value
dac_channel,cell_area_um2,5133.06
dac_channel,core_area_um2,9335.87
dac_channel,die_area_um2,9741.77
dac_channel,excepted_endpoints,0
dac_channel,exceptions,4
dac_channel,hold_slack_ns,0.00706
dac_channel,period_ns,0.888889
dac_channel,power_mw,20.9442
dac_channel,setup_slack_ns,0.037981
dac_channel,synth_cells,29979
dac_channel,timed_endpoints,29236
dac_channel,wire_length_um,147245
