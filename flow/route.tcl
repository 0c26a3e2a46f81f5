source flow/common.tcl
source flow/pins.tcl
source flow/clocks.tcl
set ::clock_tree_built 1
open_stage 8_shift_hold {slow fast}
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_extraction_rules_file $::env(RCX_RULES)

# detailed route
detailed_route -output_drc $build/9_route.drc.rpt -verbose 1

# hold again on the extracted wires, since the routed tree moves by a few ps; the new
# cells are then routed
global_route -start_incremental
extract_parasitics -for_timing

# a level may land its clock trees on the extracted routes: the touched cells lose their wires
# and are legalized and routed again, and a second pass corrects the first on the new routes
if {[info exists routed_clock_aim] && $routed_clock_aim > 0.0} {
  for {set pass 1} {$pass <= $routed_clock_passes} {incr pass} {
    set touched [land_routed_clocks $core_tree_clock [expr {$routed_clock_aim - $routed_clock_guard}] \
      $routed_clock_roots $routed_clock_kinds $routed_leaf_window $leaf_cells]
    puts "routed clocks: pass $pass changed [llength $touched] cells"
    foreach inst $touched {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/9_route.drc.rpt -verbose 1
    global_route -start_incremental
    extract_parasitics -for_timing
  }
}
read_budgets $::env(SDC)
unset_case_analysis [get_ports scan_en]
derate_clock_branches
unset_dont_use $hold_cells
pad_input_ports $padded_input_ports $hold_cells [expr {$routed_hold_margin + $routed_input_pad_margin}] {}
repair_timing -hold -hold_margin $routed_hold_margin {*}$routed_hold_options
if {[info exists single_hold_inputs]} {
  single_input_hold $single_hold_inputs $hold_cells $routed_hold_margin
}
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental

# decap cells take the wide gaps and fill the rest before the last route; fill cells hold
# nothing but the rails
filler_placement [concat $decap_cells $fill_cells]
global_connect
detailed_route -output_drc $build/9_route.drc.rpt -verbose 1
check_antennas -report_file $build/9_route.antenna.rpt

check_placement

# reports on the extracted wires
extract_parasitics -for_timing
if {[info exists routed_clock_aim] && $routed_clock_aim > 0.0} {
  trim_routed_clocks $core_tree_clock $routed_clock_aim $routed_clock_roots $routed_leaf_window
}
report_stage $build/9_route.report.txt
report_level_clocks $build/9_route.clocks.txt
report_checks -path_delay max -group_path_count 5 -scene slow > $build/9_route.setup.txt
report_checks -path_delay min -group_path_count 5 -scene slow > $build/9_route.hold_slow.txt
report_checks -path_delay min -group_path_count 5 -scene fast > $build/9_route.hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/9_route.limits.txt

write_def $build/9_route.def
write_verilog $build/9_route.v
save_stage
