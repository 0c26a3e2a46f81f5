source flow/common.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)

# one corner a session, so that each view keeps its own clock-to-output
read_timing_views $corner
read_db $build/10_finish.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_wire_values
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
# shift-mode views take their own names and leave the layout views alone
if {[info exists ::env(VIEW_MODE)]} {
  set name ${level}_$::env(VIEW_MODE)_$corner
  write_timing_model -library_name $name $views/$name.lib
  exit
}
write_spef $views/${level}_$corner.spef

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog $views/$level.v
}
