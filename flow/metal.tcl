source flow/common.tcl
source flow/pins.tcl
source flow/clocks.tcl
set ::clock_tree_built 1

# the routed start, taken as taped out: only wires, vias and the pins of spare cells change
read_timing_views {slow fast}
read_db $::env(METAL_START)
read_sdc $::env(SDC)
set_max_transition $::repair_max_slew [current_design]
set_wire_values
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
report_stage $build/metal_start.report.txt
report_checks -path_delay max -group_path_count 5 -scene slow > $build/metal_start.setup.txt
report_checks -path_delay min -group_path_count 5 -scene fast > $build/metal_start.hold_fast.txt
foreach adjustment $routing_adjustments {
  lassign $adjustment layer share
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set touched [dict create]
set changes {}
# spare cells and their tie nets are dont_touch, so that no repair uses them; the marks are lifted
# for the edit alone
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set old_name [expr {$old == "NULL" ? "-" : [$old getName]}]
  set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old != "NULL"} {
    set old_mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    dict set ::touched $old_name 1
    $iterm disconnect
    $old setDoNotTouch $old_mark
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $marks 0]
  $net setDoNotTouch [lindex $marks 1]
  dict set ::touched [$net getName] 1
  lappend ::changes "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] $old_name -> [$net getName]"
}

proc port_buffer {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "metal: $port has no port buffer"
}

# clock leaves that reach the register file's flops, by their drivers' places
set leaves {}
foreach inst [$block getInsts] {
  if {[string match u_axi_regfile.* [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net != "NULL" && [lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }
}
proc nearest_leaf {inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach net $::leaves {
    set driver [net_driver $net]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best == "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# a net of the map as a net of the layout
set new_nets [dict create]
proc map_net {text spare} {
  set fields [split $text :]
  lassign $fields kind name pin
  switch $kind {
    port {
      return [[[port_buffer_input $name] findITerm Y] getNet]
    }
    cell - gate {
      set inst [$::block findInst $name]
      if {$inst == "NULL"} {
        error "metal: $name is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net == "NULL"} {
        error "metal: $name/$pin drives no net"
      }
      return $net
    }
    new {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block metal_$name]
      }
      return [dict get $::new_nets $name]
    }
    tie {
      regexp {^spare_(.+)_[A-Z0-9]+x[0-9p]+_[0-9]+$} [$spare getName] -> region
      return [$::block findNet spare_${region}_tie_net]
    }
    clock {
      return [nearest_leaf $spare]
    }
  }
  error "metal: unknown net $text"
}

# an input port's net behind its buffer, since no logic may meet a port without one
proc port_buffer_input {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "metal: $port has no port buffer"
}

# the spare cells of the map, then the changed endpoints
set map [open $::env(METAL_MAP)]
set lines [split [read $map] \n]
close $map
set used {}
foreach line $lines {
  if {[lindex $line 0] != "cell"} {
    continue
  }
  set spare [$block findInst [lindex $line 1]]
  if {$spare == "NULL" || ![string match [lindex $line 2]* [[$spare getMaster] getName]]} {
    error "metal: [lindex $line 1] is no spare [lindex $line 2]"
  }
  lappend used [$spare getName]
  foreach field [lrange $line 4 end] {
    if {![regexp {^([A-Z0-9]+)=(.+)$} $field -> pin text]} {
      continue
    }
    move_pin [$spare findITerm $pin] [map_net $text $spare]
  }
}
foreach line $lines {
  if {[lindex $line 0] != "endpoint"} {
    continue
  }
  lassign $line - target text
  if {[string match port:* $target]} {
    set iterm [[port_buffer [string range $target 5 end]] findITerm A]
  } else {
    regexp {^(.+)/([A-Z0-9]+)$} $target -> name pin
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "metal: endpoint $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
  }
  move_pin $iterm [map_net $text NULL]
}

# the base layers stay: the same cells, masters, places and orientations
set differ 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [dict get $start_cells $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr differ
  }
}
if {$differ || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal: $differ cells differ from the start"
}

set channel [open $build/metal_changes.txt w]
puts $channel "spare cells used [llength $used]"
puts $channel "pins moved [llength $changes]"
puts $channel "nets touched [dict size $touched]"
puts $channel "cells added 0, removed 0, moved 0, resized 0"
foreach change $changes {
  puts $channel "pin $change"
}
close $channel
puts [exec head -4 $build/metal_changes.txt]

# the touched nets lose their wires and are routed again
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/metal.congestion.rpt
detailed_route -output_drc $build/metal.drc.rpt -verbose 1
check_antennas -report_file $build/metal.antenna.rpt

save_stage
