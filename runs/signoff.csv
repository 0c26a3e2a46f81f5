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
dac_channel-2.0,cell_area_um2,4937.3
dac_channel-2.0,core_area_um2,9335.87
dac_channel-2.0,die_area_um2,9741.77
dac_channel-2.0,excepted_endpoints,992
dac_channel-2.0,exceptions,5
dac_channel-2.0,hold_slack_ns,0.006142
dac_channel-2.0,multicycles,2
dac_channel-2.0,period_ns,0.888889
dac_channel-2.0,power_mw,14.7692
dac_channel-2.0,setup_slack_ns,0.066708
dac_channel-2.0,synth_cells,27518
dac_channel-2.0,timed_endpoints,29280
dac_channel-2.0,wire_length_um,137972
dac_channel-2.1,cell_area_um2,4949.17
dac_channel-2.1,core_area_um2,9335.87
dac_channel-2.1,die_area_um2,9741.77
dac_channel-2.1,excepted_endpoints,992
dac_channel-2.1,exceptions,5
dac_channel-2.1,hold_slack_ns,0.006316
dac_channel-2.1,multicycles,2
dac_channel-2.1,period_ns,0.888889
dac_channel-2.1,power_mw,14.779
dac_channel-2.1,setup_slack_ns,0.066323
dac_channel-2.1,synth_cells,27518
dac_channel-2.1,timed_endpoints,29280
dac_channel-2.1,wire_length_um,138024
dac_channel-2.2,cell_area_um2,4949.17
dac_channel-2.2,core_area_um2,9335.87
dac_channel-2.2,die_area_um2,9741.77
dac_channel-2.2,excepted_endpoints,992
dac_channel-2.2,exceptions,5
dac_channel-2.2,hold_slack_ns,0.006316
dac_channel-2.2,multicycles,2
dac_channel-2.2,period_ns,0.888889
dac_channel-2.2,power_mw,14.779
dac_channel-2.2,setup_slack_ns,0.066323
dac_channel-2.2,synth_cells,27518
dac_channel-2.2,timed_endpoints,29280
dac_channel-2.2,wire_length_um,138024
dac_channel-eco,cell_area_um2,5092.78
dac_channel-eco,core_area_um2,9335.87
dac_channel-eco,die_area_um2,9741.77
dac_channel-eco,excepted_endpoints,992
dac_channel-eco,exceptions,5
dac_channel-eco,hold_slack_ns,0.003824
dac_channel-eco,multicycles,2
dac_channel-eco,period_ns,0.888889
dac_channel-eco,power_mw,20.0078
dac_channel-eco,setup_slack_ns,0.04379
dac_channel-eco,synth_cells,30529
dac_channel-eco,timed_endpoints,29236
dac_channel-eco,wire_length_um,147679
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
dac_serializer-2.0,bench_cycles_per_block,64
dac_serializer-2.0,bench_latency_cycles,83
dac_serializer-2.0,bench_samples_per_block,1984
dac_serializer-2.0,cell_area_um2,6047.04
dac_serializer-2.0,core_area_um2,207221
dac_serializer-2.0,die_area_um2,208222
dac_serializer-2.0,excepted_endpoints,7960
dac_serializer-2.0,exceptions,10
dac_serializer-2.0,hold_slack_ns,0.006444
dac_serializer-2.0,max_delays_ns,0.888889
dac_serializer-2.0,multicycles,6
dac_serializer-2.0,period_ns,0.888889
dac_serializer-2.0,power_mw,224.47
dac_serializer-2.0,setup_slack_ns,0.064516
dac_serializer-2.0,synth_cells,17709
dac_serializer-2.0,timed_endpoints,38868
dac_serializer-2.0,wire_length_um,1.83913e+06
dac_serializer-2.1,bench_cycles_per_block,64
dac_serializer-2.1,bench_latency_cycles,83
dac_serializer-2.1,bench_samples_per_block,1984
dac_serializer-2.1,cell_area_um2,5730.07
dac_serializer-2.1,core_area_um2,207221
dac_serializer-2.1,die_area_um2,208222
dac_serializer-2.1,excepted_endpoints,7960
dac_serializer-2.1,exceptions,10
dac_serializer-2.1,hold_slack_ns,0.006413
dac_serializer-2.1,max_delays_ns,0.888889
dac_serializer-2.1,multicycles,6
dac_serializer-2.1,period_ns,0.888889
dac_serializer-2.1,power_mw,219.306
dac_serializer-2.1,setup_slack_ns,0.078257
dac_serializer-2.1,synth_cells,17712
dac_serializer-2.1,timed_endpoints,38868
dac_serializer-2.1,wire_length_um,1.78467e+06
dac_serializer-2.2,bench_cycles_per_block,64
dac_serializer-2.2,bench_latency_cycles,83
dac_serializer-2.2,bench_samples_per_block,1984
dac_serializer-2.2,cell_area_um2,5917.44
dac_serializer-2.2,core_area_um2,207221
dac_serializer-2.2,die_area_um2,208222
dac_serializer-2.2,excepted_endpoints,8026
dac_serializer-2.2,exceptions,12
dac_serializer-2.2,hold_slack_ns,0.002064
dac_serializer-2.2,max_delays_ns,12.6667
dac_serializer-2.2,multicycles,6
dac_serializer-2.2,period_ns,0.888889
dac_serializer-2.2,power_mw,222.801
dac_serializer-2.2,setup_slack_ns,0.044458
dac_serializer-2.2,synth_cells,17830
dac_serializer-2.2,timed_endpoints,38868
dac_serializer-2.2,wire_length_um,1.8688e+06
dac_serializer-eco,bench_cycles_per_block,64
dac_serializer-eco,bench_latency_cycles,83
dac_serializer-eco,bench_samples_per_block,1984
dac_serializer-eco,cell_area_um2,5792.77
dac_serializer-eco,core_area_um2,207221
dac_serializer-eco,die_area_um2,208222
dac_serializer-eco,excepted_endpoints,7960
dac_serializer-eco,exceptions,10
dac_serializer-eco,hold_slack_ns,0.002986
dac_serializer-eco,max_delays_ns,0.888889
dac_serializer-eco,multicycles,6
dac_serializer-eco,period_ns,0.888889
dac_serializer-eco,power_mw,242.412
dac_serializer-eco,setup_slack_ns,0.054311
dac_serializer-eco,synth_cells,17689
dac_serializer-eco,timed_endpoints,38856
dac_serializer-eco,wire_length_um,1.82282e+06
dac_serializer-metal,bench_cycles_per_block,64
dac_serializer-metal,bench_latency_cycles,83
dac_serializer-metal,bench_samples_per_block,1984
dac_serializer-metal,cell_area_um2,5792.77
dac_serializer-metal,core_area_um2,207221
dac_serializer-metal,die_area_um2,208222
dac_serializer-metal,excepted_endpoints,7960
dac_serializer-metal,exceptions,10
dac_serializer-metal,hold_slack_ns,0.004701
dac_serializer-metal,max_delays_ns,0.888889
dac_serializer-metal,multicycles,6
dac_serializer-metal,period_ns,0.888889
dac_serializer-metal,power_mw,242.417
dac_serializer-metal,setup_slack_ns,0.053458
dac_serializer-metal,synth_cells,17706
dac_serializer-metal,timed_endpoints,38864
dac_serializer-metal,wire_length_um,1.82447e+06
