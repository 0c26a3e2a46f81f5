foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}

# the spare cells' kinds alone, and no buffer between ports of one net
set_dont_use *
unset_dont_use $::env(SPARE_KINDS)
set_port_buffer -none

read_rtl -top eco_cone $::env(CONE)
synthesize -goal area
write_netlist $::env(MAPPED)
report_cell_usage
