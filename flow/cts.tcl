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
  foreach cell $path_cells {
    set master [[$cell getMaster] getName]
    if {[string match INVx*_ASAP7* $master]} {
      $cell swapMaster [[ord::get_db] findMaster $divider_inverter_cell]
    } elseif {[info exists divider_mux_cell] && [string match AO22x2_ASAP7* $master]} {
      $cell swapMaster [[ord::get_db] findMaster $divider_mux_cell]
    }
  }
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
set tree_nets [lmap root $clock_root_pins {root_net $root}]
set tree_options [expr {[llength $tree_nets] ? [list -clk_nets [lmap net $tree_nets {$net getName}]] : {}}]
if {$clock_cluster_diameter != ""} {
  lappend tree_options -sink_clustering_max_diameter $clock_cluster_diameter
}
lappend tree_options {*}$clock_tree_options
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

# a level may move its clock gates up the tree
if {[info exists hoist_gates] && $hoist_gates} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  hoist_clock_gates $core_tree_clock
  global_connect
}

# the core tree may start later than the clock entry, where the level gives an aim for its
# latest register: delay cells go in at its root while that register stays within the aim, a
# faster cell last where the slower one passes it. The dividers and the branches that hang from
# the entry stay where they are.
if {$core_tree_latest > 0.0} {
  if {![info exists core_tree_cells]} {
    set core_tree_cells [list $clock_root_delay_cell $clock_root_fine_cell]
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  # a level may give the step's estimate an offset against the extracted routes
  set estimate_aim [expr {$core_tree_latest + ([info exists core_tree_estimate_offset] ? $core_tree_estimate_offset : 0.0)}]
  land_core_tree [root_net [lindex $clock_root_pins 0]] $core_tree_clock $clock_buffers \
    $core_tree_cells $estimate_aim 4
  if {[info exists core_tree_fine_cells]} {
    tune_core_tree $core_tree_clock $core_tree_fine_cells $estimate_aim
  }
}

# registers on a tree of their own land where the level aims them
set_propagated_clock [all_clocks]
estimate_parasitics -placement
land_held_registers
estimate_parasitics -placement
if {[llength $macro_clock_pins]} {
  land_macro_clocks $macro_clock_pins $macro_clock_window $macro_clock_delay_cell
}

# a level may even out the leaves of its core tree, so that its registers land closer together
if {[info exists leaf_window] && $leaf_window > 0.0} {
  even_tree_leaves * $core_tree_clock $leaf_window $leaf_delay_cell $leaf_cells
  detailed_placement
  estimate_parasitics -placement
}

# each divided clock is then moved down the core clock tree until its registers land a set
# lead ahead of the core clock registers they capture from
foreach setting $divided_clocks {
  lassign $setting divider_pattern registers clock reference reference_clock lead
  set shift [expr {[mean [flop_arrivals $reference $reference_clock]] - $lead - [mean [flop_arrivals $registers $clock]]}]
  puts "$clock: [format %.1f $shift] ps before its aim"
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
    lassign [delay_sinks $reference $reference_clock $target $clock_delay_cell $clock_delay_fine_cell] count reached
    puts "$clock: $count cells delay $reference to [format %.1f $reached] ps, registers at [format %.1f [expr {$target - $lead}]] ps"
    continue
  }
  if {$shift < $divided_clock_window} {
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

# in shift mode the bypass skips the divider flop, so it takes a later tap: the registers then
# land the lead after their functional arrival, at the core clock registers' mean, and the ports
# timed against that mean keep their hold. A level may aim the bypass so that its registers land
# at its reference registers' mean instead.
foreach setting $divided_clocks {
  lassign $setting divider_pattern registers clock reference reference_clock lead
  foreach divider $dividers {
    lassign $divider flop clock_pin bypass_pin
    if {![string match $divider_pattern [plain_name $flop]]} {
      continue
    }
    set mux [$bypass_pin getInst]
    set functional [clock_arrival [get_pins [$mux getName]/Y] $clock]
    if {$functional == ""} {
      puts "$clock: bypass of [plain_name $flop] stays at the entry, its mux carries another clock"
      continue
    }
    if {$bypass_at_reference} {
      set lag [expr {[mean [flop_arrivals $reference $reference_clock]] - [mean [flop_arrivals $registers $clock]]}]
      set bypass_target [expr {$functional + $lag - $bypass_mux_delay}]
    } else {
      set bypass_target [expr {$functional + $lead - $bypass_mux_delay}]
    }
    # the entry net itself is a tap too, for a target ahead of the tree's first buffer
    set taps [tree_taps $reference_clock]
    set entry_time [clock_arrival [get_pins [[lindex $divider 0] getName]/CLK] $reference_clock]
    if {$entry_time != ""} {
      lappend taps [list [lindex $divider 3] $entry_time {*}[net_entry [lindex $divider 3]]]
    }
    set bypass_tap [nearest_tap $taps [center_of [$mux getBBox]] $bypass_target 10.0]
    $bypass_pin disconnect
    $bypass_pin connect [lindex $bypass_tap 0]
    puts "$clock: bypass of [plain_name $flop] on [plain_name [lindex $bypass_tap 0]] at [lindex $bypass_tap 1] ps"
  }
}
estimate_parasitics -placement

attach_clock_pins
detailed_placement

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
estimate_parasitics -placement
read_budgets $::env(SDC)
report_level_clocks $build/7_cts.clocks_before.txt

# setup at the slow corner, hold at both; scan_en is left free so that shift paths get hold
# repair too. The hold cells of the kit, which the general list leaves out, serve hold repair
# only. The inputs' pads go in first, since setup repair mends hold too and had put a
# second cell on 11 padded inputs (run r13).
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
pad_input_ports $padded_input_ports $hold_cells [expr {$hold_margin + $input_pad_margin}] {estimate_parasitics -placement}
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$cts_hold_options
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
