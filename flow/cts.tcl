source flow/common.tcl
source flow/pins.tcl
source flow/clocks.tcl
open_stage 6_place {slow fast}

# clock wires are routed on the upper layers, not at the platform's average
set_wire_rc -clock -layer $clock_wire_layer

# the dividers stand at the clock entry and are left out of the core clock tree, and so are
# their bypass inputs, so that each divided clock gets a tree of its own
set dividers {}
foreach pair [divider_flops] {
  lassign $pair flop mux
  set clock_pin [$flop findITerm CLK]
  set bypass_pin [$mux findITerm B1]
  set entry [$clock_pin getNet]
  set path_cells [divider_cells $flop $mux]
  move_cells_to $path_cells [net_entry $entry]
  $flop swapMaster [[ord::get_db] findMaster $divider_flop_cell]
  isolate_divider $flop $path_cells $divider_side_buffer
  $clock_pin disconnect
  $bypass_pin disconnect
  lappend dividers [list $flop $clock_pin $bypass_pin $entry]
  puts "divider [plain_name $flop] at the entry of [plain_name $entry]"
}
global_connect
detailed_placement

# cells at the clock entry, and pins that join the tree once it is built, at a chosen depth
place_clock_entry
hold_clock_pins

# trees start at the level's own clock roots, where it names them, not at the ports ahead of them
set tree_nets {}
foreach pin $clock_root_pins {
  lassign [split $pin /] inst_name pin_name
  lappend tree_nets [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getNet]
}
set tree_options [expr {[llength $tree_nets] ? [list -clk_nets [lmap net $tree_nets {$net getName}]] : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew {*}$tree_options

# the first divider stays on the entry net; the others share one buffer there, so that no port
# drives more than one register unbuffered
set divider_nets [dict create]
foreach divider $dividers {
  lassign $divider flop clock_pin bypass_pin entry
  $bypass_pin connect $entry
  if {[string match $entry_divider [plain_name $flop]]} {
    $clock_pin connect $entry
    continue
  }
  if {![dict exists $divider_nets [$entry getName]]} {
    set name divider_clock_[dict size $divider_nets]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $divider_clock_buffer] $name]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    lassign [center_of [$flop getBBox]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $entry
    [$buffer findITerm Y] connect $net
    dict set divider_nets [$entry getName] $net
  }
  $clock_pin connect [dict get $divider_nets [$entry getName]]
}
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# each divided clock is then moved down the core clock tree until its registers land a set
# lead ahead of the core clock registers they capture from
foreach setting $divided_clocks {
  lassign $setting divider_pattern registers clock reference reference_clock lead
  set shift [expr {[mean [flop_arrivals $reference $reference_clock]] - $lead - [mean [flop_arrivals $registers $clock]]}]
  set moved [lsearch -all -inline -index 0 -glob [lmap divider $dividers {list [plain_name [lindex $divider 0]] {*}$divider}] $divider_pattern]
  if {![llength $moved]} {
    continue
  }

  if {$shift < 0.0 && !$delay_core_registers} {
    puts "$clock: registers [format %.1f [expr {-$shift}]] ps late"
    continue
  }

  # a divided clock that lands late delays the core clock registers it captures from instead,
  # the whole tree first while the spread allows, then those registers alone
  if {$shift < 0.0} {
    set target [expr {[mean [flop_arrivals $registers $clock]] + $lead}]
    set delayed 0
    while {$target + $clock_delay_step - [tcl::mathfunc::min {*}[flop_arrivals * $reference_clock]] > $clock_spread_limit && $delayed < 4} {
      delay_tree_root [lindex $moved 0 4] $clock_buffers $clock_root_delay_cell $delayed
      incr delayed
    }
    puts "$clock: $delayed cells at the root of $reference_clock"
    lassign [delay_sinks $reference $reference_clock $target $clock_delay_cell] count reached
    puts "$clock: $count cells delay $reference to [format %.1f $reached] ps, registers at [format %.1f [expr {$target - $lead}]] ps"
    continue
  }
  if {$shift < 5.0} {
    puts "$clock: registers within [format %.1f $shift] ps of their aim, dividers stay at the entry"
    continue
  }
  set entry_time [clock_arrival [get_pins [[lindex $moved 0 1] getName]/CLK] $reference_clock]
  set tap [nearest_tap [tree_taps $reference_clock] [center_of [[lindex $moved 0 1] getBBox]] [expr {$entry_time + $shift}] 10.0]

  # the divider flop goes beside its tap, so that its clock pin sees a short wire, and the bypass
  # input moves with it, so that shift mode lands where the divided clock does
  foreach divider $moved {
    move_cells_to [list [lindex $divider 1]] [lrange $tap 2 3]
    foreach pin [lrange $divider 2 3] {
      $pin disconnect
      $pin connect [lindex $tap 0]
    }
  }
  puts "$clock: dividers on [plain_name [lindex $tap 0]] at [lindex $tap 1] ps, [format %.1f $shift] ps later"
  estimate_parasitics -placement
}

attach_clock_pins
detailed_placement

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_level_clocks $build/7_cts.clocks_before.txt

# setup at the slow corner, hold at both; scan_en is left free so that shift paths get hold
# repair too
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
# the hold cells of the kit, which the general list leaves out, serve hold repair only
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_stage $build/7_cts.report.txt
report_level_clocks $build/7_cts.clocks.txt
report_clock_skew > $build/7_cts.skew.txt
report_clock_latency >> $build/7_cts.skew.txt
report_checks -path_delay max -group_path_count 5 -scene slow > $build/7_cts.setup.txt
report_checks -path_delay min -group_path_count 5 -scene slow > $build/7_cts.hold_slow.txt
report_checks -path_delay min -group_path_count 5 -scene fast > $build/7_cts.hold_fast.txt
report_worst_slack -min

write_def $build/7_cts.def
save_stage
