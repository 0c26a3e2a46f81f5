# a bad copy of eco/expected.txt for the self-test of the ECO stage checks: one cone and one
# spare cell short, and the metal change one endpoint short
dac_channel changed 123 u_word_register.word[*]$_DFF_P_/D
dac_channel spare cells added 45
dac_serializer changed 2 u_axi_regfile.read_data[*]$_DFFE_PP_/D
dac_serializer spare cells added 104
dac_serializer metal changed axi_bresp[1]/
dac_serializer metal changed axi_rresp[1]/
dac_serializer metal changed u_axi_regfile.read_data[0]$_DFFE_PP_/D
dac_serializer metal changed u_axi_regfile.read_error$_DFFE_PP_/D
