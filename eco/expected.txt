# what the change must touch, held against the stage reports: the cones that differ between the
# release's synthesised netlist and the new one, and the spare cells that the ECO seeds
dac_channel changed 124 u_word_register.word[*]$_DFF_P_/D
dac_channel spare cells added 45
dac_serializer changed 2 u_axi_regfile.read_data[*]$_DFFE_PP_/D
dac_serializer spare cells added 105
dac_serializer metal changed axi_bresp[1]/
dac_serializer metal changed axi_rresp[1]/
dac_serializer metal changed u_axi_regfile.read_data[0]$_DFFE_PP_/D
dac_serializer metal changed u_axi_regfile.read_error$_DFFE_PP_/D
dac_serializer metal changed u_axi_regfile.write_error$_DFFE_PP_/D
