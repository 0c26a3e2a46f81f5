source flow/common.tcl
source flow/pins.tcl
source flow/clocks.tcl
set ::clock_tree_built 1
open_stage 7_cts {slow fast}
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# global route; the lower layers keep room for pin access
foreach adjustment $routing_adjustments {
  lassign $adjustment layer share
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/8_grt.congestion.rpt -verbose

# repair on the routed wires, then route the changes
estimate_parasitics -global_routing
read_budgets $::env(SDC)
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# the hold cells of the kit, which the general list leaves out, serve hold repair only
unset_dont_use $hold_cells
pad_input_ports $padded_input_ports $hold_cells [expr {$global_route_hold_margin + $input_pad_margin}] {estimate_parasitics -global_routing}
repair_timing -hold -hold_margin $global_route_hold_margin {*}$routed_hold_options
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/8_grt.congestion_repaired.rpt

# reports
estimate_parasitics -global_routing
report_stage $build/8_grt.report.txt
report_level_clocks $build/8_grt.clocks.txt
report_checks -path_delay max -group_path_count 5 -scene slow > $build/8_grt.setup.txt
report_checks -path_delay min -group_path_count 5 -scene fast > $build/8_grt.hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/8_grt.limits.txt

save_stage
