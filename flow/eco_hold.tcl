source flow/common.tcl
source flow/pins.tcl
source flow/clocks.tcl
set ::clock_tree_built 1

# shift-mode hold on the extracted wires. The patch took the inverter off the sign bits'
# staging-to-word paths, whose hold in shift mode at the fast corner had 1.2 ps in release 1.1.
# Sign-off times a scan flop's data pin in shift mode too, which the router leaves untimed
# under the scan enable's case, so the enable is left free here; ends that miss the margin are
# padded, with the flow's branch derates as the route stage has them
open_stage 11_eco {slow fast} constraints/$level.shift.sdc
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(RCX_RULES)
foreach adjustment $routing_adjustments {
  lassign $adjustment layer share
  set_global_routing_layer_adjustment $layer $share
}
extract_parasitics -for_timing
read_budgets constraints/$level.shift.sdc
unset_case_analysis [get_ports scan_en]
derate_clock_branches
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -scene fast > $build/eco_hold.before_fast.txt

set block [ord::get_db_block]
set placed {}
set placed_names [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    lappend placed $inst
    dict set placed_names [$inst getName] 1
  }
}
set eco_shift_hold_margin [dict get {dac_channel 5 dac_serializer 3} $level]
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_shift_hold_margin -hold_missed_only
set_dont_use $hold_cells

# the hold cells are legalised with every other cell locked
set added {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $placed_names [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
set channel [open $build/eco_hold_changes.txt w]
puts $channel "shift hold cells added [llength $added]"
foreach line $added {
  puts $channel "added $line"
}
close $channel
puts "shift hold cells added [llength $added]"

# fill again, and the last route
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_supply_pins
detailed_route -output_drc $build/eco.drc.rpt -verbose 1
check_antennas -report_file $build/eco.antenna.rpt
check_placement

extract_parasitics -for_timing
report_checks -path_delay min -group_path_count 5 -scene fast > $build/eco.shift_hold_fast.txt
save_stage
