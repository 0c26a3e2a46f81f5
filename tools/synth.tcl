set level $::env(LEVEL)
set build $::env(BUILD)

set_thread_count $::env(THREADS)

# cells first, so that they set the units; macro views last
foreach lib [concat $::env(LIBS_SLOW) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef -library $lef
}

# register names must survive for equivalence and for the rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options [list -top $level]
foreach module $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $build/stages -removed $build/synth_removed.txt

write_netlist $build/synth.v
report_results > $build/synth_results.txt
report_cell_usage > $build/synth_cells.txt
report_estimate > $build/synth_estimate.txt
