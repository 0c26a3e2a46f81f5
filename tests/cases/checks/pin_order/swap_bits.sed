# lanes 0 and 1 of in_data bit 0 trade places, and so do dac2_data bits 247 and 248 at the band edge
s/ in_data\[0\] / in_data[swap] /
s/ in_data\[256\] / in_data[0] /
s/ in_data\[swap\] / in_data[256] /
s/ dac2_data\[247\] / dac2_data[swap] /
s/ dac2_data\[248\] / dac2_data[247] /
s/ dac2_data\[swap\] / dac2_data[248] /
