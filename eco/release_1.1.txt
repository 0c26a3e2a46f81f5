# the routed layouts of release 1.1, from the build of run r17 (commit 5dd71e6); written by
# 'make eco-release-record BUILD_ROOT=<that build>', and read by 'make eco-start'
dac_channel final.def d77251d5da20482ad5149bd52b854dacf4749541950d4f1e8ac63fbd790f4165
dac_channel report stage route
dac_channel report setup_worst_slack_ps 42.1
dac_channel report setup_tns_ps 0.0
dac_channel report hold_worst_slack_ps 13.5
dac_channel report cells 35011
dac_channel report flops 6809
dac_channel report slvt_share_pct 4.9
dac_channel report cell_area_um2 5080.9
dac_channel report macro_area_um2 0.0
dac_channel report core_area_um2 9335.9
dac_channel report utilization_pct 54.9
dac_serializer final.def 12a0020eb146fa213fdd74b15174fe8c9b2a92acf4e597bfbf80305c06a8ac5a
dac_serializer report stage route
dac_serializer report setup_worst_slack_ps 49.0
dac_serializer report setup_tns_ps 0.0
dac_serializer report hold_worst_slack_ps 3.4
dac_serializer report cells 46298
dac_serializer report flops 4486
dac_serializer report slvt_share_pct 27.4
dac_serializer report cell_area_um2 5780.8
dac_serializer report macro_area_um2 63864.7
dac_serializer report core_area_um2 207221.5
dac_serializer report utilization_pct 33.9
