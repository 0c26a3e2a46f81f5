name,figure,value
dac_channel,cell_area_um2,5080.93
dac_channel,core_area_um2,9335.87
dac_channel,die_area_um2,9741.77
dac_channel,excepted_endpoints,992
dac_channel,exceptions,5
dac_channel,hold_slack_ns,0.001192
dac_channel,multicycles,2
dac_channel,period_ns,0.888889
dac_channel,power_mw,19.9963
dac_channel,setup_slack_ns,0.044349
dac_channel,synth_cells,29979
dac_channel,timed_endpoints,29236
dac_channel,wire_length_um,147583
dac_serializer,bench_cycles_per_block,64
dac_serializer,bench_latency_cycles,83
dac_serializer,bench_samples_per_block,1984
dac_serializer,cell_area_um2,5780.81
dac_serializer,core_area_um2,207221
dac_serializer,die_area_um2,208222
dac_serializer,excepted_endpoints,7960
dac_serializer,exceptions,10
dac_serializer,hold_slack_ns,0.002882
dac_serializer,max_delays_ns,0.888889
dac_serializer,multicycles,6
dac_serializer,period_ns,0.888889
dac_serializer,power_mw,242.356
dac_serializer,setup_slack_ns,0.053274
dac_serializer,synth_cells,17681
dac_serializer,timed_endpoints,38856
dac_serializer,wire_length_um,1.82191e+06
