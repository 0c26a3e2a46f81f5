source flow/common.tcl
source flow/pins.tcl
source flow/clocks.tcl

# shift mode has hold paths of its own: the chains where they pass between trees, and the ports,
# whose budgets count from the scan clock's mean arrival. Its constraints take the place of the
# functional ones for a round of hold repair on the global routes, which pads only the ends
# that miss, so that the functional repairs before and after stay as they are. The padded
# inputs reach the same registers from the same reference in both modes (within 1 ps, run
# r13), so their pads stay as the functional stages sized them and this repair leaves them be.
# Aimed at this stage's margin, HB4 pads fell short on 1,577 inputs and 19 took a second cell.
set ::clock_tree_built 1
open_stage 8_grt {slow fast} constraints/$level.shift.sdc
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

if {$shift_hold_repair} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_budgets constraints/$level.shift.sdc
  report_worst_slack -min
  unset_dont_use $hold_cells
  pad_input_ports $padded_input_ports $hold_cells {} {}
  repair_timing -hold -hold_margin $shift_hold_margin -hold_missed_only
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental

  estimate_parasitics -global_routing
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 5 -scene fast > $build/8_shift_hold.hold_fast.txt
}

save_stage
