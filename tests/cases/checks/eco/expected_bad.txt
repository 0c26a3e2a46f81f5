# a bad copy of eco/expected.txt for the self-test of the ECO stage checks: one cone and one
# spare cell short
dac_channel changed 123 u_word_register.word[*]$_DFF_P_/D
dac_channel spare cells added 45
dac_serializer changed 2 u_axi_regfile.read_data[*]$_DFFE_PP_/D
dac_serializer spare cells added 104
