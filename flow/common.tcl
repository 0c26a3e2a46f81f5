set level $::env(LEVEL)
set build $::env(BUILD)

# one corner reads its libraries plainly; several get a name each (slow, typical, fast)
proc read_timing_views {{corners slow}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set name [string toupper $corner]
    foreach lib [concat $::env(LIBS_$name) $::env(MACRO_LIBS_$name)] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc set_wire_values {} {
  source $::env(RC_TCL)
  # the kit leaves the mesh layers without resistance, which stops drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_stage {name {corners slow} {sdc ""}} {
  read_timing_views $corners
  read_db $::build/$name.odb
  read_sdc [expr {$sdc == "" ? $::env(SDC) : $sdc}]
  # repairs keep a margin to the libraries' slew limit, which sign-off reads on extracted wires
  set_max_transition $::repair_max_slew [current_design]
  set_wire_values
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# port budgets count from the register nearest the mean clock arrival, which the constraints
# pick as they are read. A stage after the tree reads them again once its wires are estimated:
# read on bare wires they picked a register that put the shaper inputs' hold 23 ps off at
# global route (run r13).
proc read_budgets {sdc} {
  read_sdc $sdc
  set_max_transition $::repair_max_slew [current_design]
  set_propagated_clock [all_clocks]
}

# late derates on the level's long clock branches, for the flow's last hold repair alone: its
# delay calculation puts their far ends earlier than sign-off's does on the same wires. They
# make the launches from those branches late as well, so no setup repair may follow them.
proc derate_clock_branches {} {
  lassign $::clock_branch_derate pattern net_derate cell_derate
  if {$pattern == "" || ![llength [get_nets -quiet $pattern]]} {
    return
  }
  set_timing_derate -late -net_delay $net_derate [get_nets $pattern]
  set_timing_derate -late -cell_delay $cell_derate [get_cells $pattern]
}

proc save_stage {} {
  write_db $::build/$::env(STAGE_DB).odb
}

proc report_stage {file} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set flops 0
  set area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
    } elseif {[$master getType] == "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $inst_area}]
    } elseif {[$master getType] == "CORE_SPACER"} {
      continue
    } else {
      incr cells
      set area [expr {$area + $inst_area}]
      incr slvt [string match *_ASAP7_75t_SL [$master getName]]
      incr flops [$master isSequential]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]

  set channel [open $file w]
  puts $channel "stage $::env(STAGE)"
  puts $channel "setup_worst_slack_ps [format %.1f [sta::worst_slack -max]]"
  puts $channel "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $channel "hold_worst_slack_ps [format %.1f [sta::worst_slack -min]]"
  puts $channel "cells $cells"
  puts $channel "flops $flops"
  puts $channel "slvt_share_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]"
  puts $channel "cell_area_um2 [format %.1f $area]"
  puts $channel "macro_area_um2 [format %.1f $macro_area]"
  puts $channel "core_area_um2 [format %.1f $core_area]"
  puts $channel "utilization_pct [format %.1f [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]]"
  close $channel
  puts [exec cat $file]
}

# an unconstrained endpoint or an unclocked register stops the flow. Scan inputs of flops
# that are not stitched yet are left out, and so are ports that a clock is defined on.
proc check_constraint_gaps {file} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $file
  set channel [open $file r]
  set gaps 0
  set counted 0
  while {[gets $channel line] >= 0} {
    set item [string trim $line]
    if {[string match Warning:* $line]} {
      set counted [regexp {unconstrained endpoint|unclocked|no clock|not connected to a master} $line]
    } elseif {$counted && $item != "" && ![regexp {^\[[A-Z]+ |/(SE|SI)$} $item] && $item ni $clock_sources} {
      puts "constraint gap: $item"
      incr gaps
    }
  }
  close $channel
  if {$gaps} {
    error "$gaps constraint gaps, see $file"
  }
}

# macros fixed inside the die, apart from each other, on the manufacturing grid
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro fault: [$inst getName] is [$inst getPlacementStatus]"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macro fault: [$inst getName] leaves the die"
      incr faults
    }
    if {$x % $grid || $y % $grid} {
      puts "macro fault: [$inst getName] is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro fault: [$inst getName] overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro faults"
  }
}

# every supply pin of every instance on its net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are open"
  }
}

# release 2.0 by default; the 1.x line keeps the settings it was built with
set release_line [expr {[info exists ::env(RELEASE_LINE)] ? $::env(RELEASE_LINE) : 2}]
# within line 2: release 2.2 by default, built with the settings of 2.1; release 2.0 with its own
set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : ($release_line == 1 ? "1" : "2.2")}]
set release_21 [expr {$release_line == 2 && $release != "2.0"}]
source flow/$level.tcl
