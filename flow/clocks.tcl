set timing_scene slow

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input_cell {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# late arrival of a clock's rising edge at a pin, in ps after the edge at the clock source
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene $::timing_scene -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" [string trim $line] -> late]} {
      return $late
    }
  }
  return ""
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# late clock arrivals at the clock pins of flops whose name matches, at most limit of them
proc flop_arrivals {pattern clock {limit 400}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
      lappend names [$inst getName]
    }
  }
  set step [expr {max(1, [llength $names] / $limit)}]
  set times {}
  for {set index 0} {$index < [llength $names]} {incr index $step} {
    set time [clock_arrival [get_pins [lindex $names $index]/CLK] $clock]
    if {$time != ""} {
      lappend times $time
    }
  }
  return $times
}

proc arrival_summary {label times} {
  if {![llength $times]} {
    return [format "%-28s none" $label]
  }
  return [format "%-28s mean %6.1f  min %6.1f  max %6.1f  (%d pins)" $label [mean $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# flops that divide the core clock: each drives the first input of a clock mux, directly or
# through an inverter, and the mux output is a generated clock
proc divider_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *.u_mux [plain_name $inst]]} {
      continue
    }
    set driver [net_driver [[$inst findITerm A1] getNet]]
    while {$driver != "" && ![[[$driver getInst] getMaster] isSequential] && [single_input_cell [$driver getInst]]} {
      set source ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set source [$iterm getNet]
        }
      }
      set driver [net_driver $source]
    }
    if {$driver != "" && [[[$driver getInst] getMaster] isSequential]} {
      lappend flops [list [$driver getInst] $inst]
    }
  }
  return $flops
}

# cells of a divider path, from its flop to the mux and the mux's select inverter
proc divider_cells {flop mux} {
  set cells [list $flop $mux]
  set driver [net_driver [[$mux findITerm A1] getNet]]
  while {$driver != "" && [$driver getInst] != $flop} {
    lappend cells [$driver getInst]
    set source ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set source [$iterm getNet]
      }
    }
    set driver [net_driver $source]
  }
  set select [net_driver [[$mux findITerm A2] getNet]]
  if {$select != ""} {
    lappend cells [$select getInst]
  }
  return $cells
}

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# where the clock net enters: its port or the pin of the cell that drives it
proc net_entry {net} {
  foreach bterm [$net getBTerms] {
    return [center_of [$bterm getBBox]]
  }
  return [center_of [[net_driver $net] getBBox]]
}

# moves cells to a point, kept inside the core; legalizing finds them their rows
proc move_cells_to {cells point} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin] + [dbu 1.0]), [$core xMax] - [dbu 3.0])}]
  set y [expr {min(max($y, [$core yMin] + [dbu 1.0]), [$core yMax] - [dbu 1.0])}]
  foreach inst $cells {
    $inst setLocation $x $y
  }
}

# outputs of the clock tree's buffers, with their late arrival and place
proc tree_taps {clock} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || ![single_input_cell $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
        set time [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $clock]
        if {$time != ""} {
          lappend taps [list [$iterm getNet] $time {*}[center_of [$inst getBBox]]]
        }
      }
    }
  }
  return $taps
}

# the tap nearest to a point among those within a window below a target arrival
proc nearest_tap {taps point target window} {
  lassign $point x y
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net time tap_x tap_y
    set distance [expr {[microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]}]
    set miss [expr {abs($time - $target)}]
    set cost [expr {$distance + ($miss > $window ? 10.0 * ($miss - $window) : 0.0)}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

# clock arrivals at the level's groups of flops and macro pins, at each corner loaded
proc report_level_clocks {file} {
  set channel [open $file w]
  set scene $::timing_scene
  foreach ::timing_scene [lmap item [sta::scenes] {$item name}] {
    puts $channel "corner $::timing_scene"
    foreach group $::clock_groups {
      lassign $group label pattern clock
      puts $channel [arrival_summary $label [flop_arrivals $pattern $clock]]
    }
    foreach group $::clock_macro_pins {
      lassign $group label master pin clock
      set times {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] == $master} {
          set time [clock_arrival [get_pins [$inst getName]/$pin] $clock]
          if {$time != ""} {
            lappend times $time
          }
        }
      }
      puts $channel [arrival_summary $label $times]
    }
  }
  set ::timing_scene $scene
  close $channel
  puts [exec cat $file]
}

# moves every load of a divider's output but the clock path (the scan chain) behind a buffer
# of its own, so that the divided clock sees only the short wire to its mux
proc isolate_divider {flop path_cells buffer_cell} {
  set output ""
  foreach iterm [$flop getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set output $iterm
    }
  }
  set others {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm != $output && [$iterm getInst] ni $path_cells} {
      lappend others $iterm
    }
  }
  if {![llength $others]} {
    return
  }
  set block [ord::get_db_block]
  set name [string map {. _ $ _ \[ _ \] _} [plain_name $flop]]_side
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  lassign [center_of [$flop getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$output getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $net
  }
}

# delays the clock of some sinks: on each net that reaches them, they move behind one more
# cell of their own, until their mean arrival reaches the target or passes it by a step at most
proc delay_sinks {pattern clock target cell {fine_cell ""} {limit 6}} {
  set added 0
  set last_round {}
  for {set round 0} {$round < $limit} {incr round} {
    set now [mean [flop_arrivals $pattern $clock]]
    if {$now >= $target} {
      break
    }
    set before_last $now
    set last_round {}
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isSequential] && [string match $pattern [plain_name $inst]]} {
        set pin [$inst findITerm CLK]
        dict lappend groups [[$pin getNet] getName] $pin
      }
    }
    dict for {net_name pins} $groups {
      set net [[ord::get_db_block] findNet $net_name]
      set name clock_delay_${round}_$added
      set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
      set branch [odb::dbNet_create [ord::get_db_block] ${name}_net]
      $branch setSigType CLOCK
      set x 0
      set y 0
      foreach pin $pins {
        lassign [center_of [[$pin getInst] getBBox]] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        $pin disconnect
        $pin connect $branch
      }
      $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      lappend last_round $buffer
      incr added
    }
    estimate_parasitics -placement
  }

  # a last step that passed the target by more than half of it is taken again with the faster cell
  set now [mean [flop_arrivals $pattern $clock]]
  if {$fine_cell != "" && [llength $last_round]} {
    set step [expr {$now - $before_last}]
    if {$now - $target > $step / 2} {
      foreach buffer $last_round {
        $buffer swapMaster [[ord::get_db] findMaster $fine_cell]
      }
      estimate_parasitics -placement
      set now [mean [flop_arrivals $pattern $clock]]
    }
  }
  global_connect
  return [list $added $now]
}

# one more cell between a clock's entry net and the root buffer of its tree, so that the whole
# tree lands later while the dividers on the entry net stay where they are; returns the input of
# the new cell, the root for the next one
proc delay_tree_root {entry buffers cell index {root ""}} {
  if {$root == ""} {
    foreach iterm [$entry getITerms] {
      if {[$iterm isInputSignal] && [string match BUFx* [[[$iterm getInst] getMaster] getName]]
          && ![string match divider_clock_* [[$iterm getInst] getName]]} {
        set root $iterm
      }
    }
  }
  set name clock_root_delay_$index
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  lassign [center_of [[$root getInst] getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $root disconnect
  [$buffer findITerm A] connect $entry
  [$buffer findITerm Y] connect $net
  $root connect $net
  global_connect
  estimate_parasitics -placement
  return [$buffer findITerm A]
}

# takes out the delay cell whose input is given, the last that delay_tree_root put in, and puts
# the root it drove back on the entry net
proc remove_tree_root_delay {input} {
  set buffer [$input getInst]
  set entry [$input getNet]
  set net [[$buffer findITerm Y] getNet]
  set roots [lsearch -all -inline -not [$net getITerms] [$buffer findITerm Y]]
  odb::dbInst_destroy $buffer
  foreach root $roots {
    $root disconnect
    $root connect $entry
  }
  odb::dbNet_destroy $net
  global_connect
  estimate_parasitics -placement
}

proc latest_arrival {pattern clock} {
  set times [flop_arrivals $pattern $clock 100000]
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : 0.0}]
}

# delay cells at the root of the tree on the entry net while its latest register stays within
# the aim: each cell of the list in turn, the next (faster) one where a cell passes the aim,
# and none where even the last one does
proc land_core_tree {entry clock buffers cells aim limit} {
  set latest [latest_arrival * $clock]
  puts [format "core tree: latest register at %.1f ps with no delay cells, aim %.1f ps" $latest $aim]
  set root ""
  set added {}
  for {set index 0} {$index < $limit} {incr index} {
    set input [delay_tree_root $entry $buffers [lindex $cells 0] $index $root]
    set now [latest_arrival * $clock]
    foreach cell [lrange $cells 1 end] {
      if {$now <= $aim} {
        break
      }
      [$input getInst] swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set now [latest_arrival * $clock]
    }
    if {$now > $aim} {
      remove_tree_root_delay $input
      break
    }
    lappend added [[[$input getInst] getMaster] getName]
    set latest $now
    set root $input
    if {[[[$input getInst] getMaster] getName] != [lindex $cells 0]} {
      break
    }
  }
  puts [format "core tree: %d delay cells at the root (%s), latest register at %.1f ps" \
    [llength $added] [join $added {, }] $latest]
  return $latest
}

# the net of a port, or of an instance pin given as inst/pin
proc root_net {root} {
  set block [ord::get_db_block]
  if {[string first / $root] < 0} {
    return [[$block findBTerm $root] getNet]
  }
  lassign [split $root /] inst_name pin_name
  return [[[$block findInst $inst_name] findITerm $pin_name] getNet]
}

# clock pins of macros that the tree left more than a window ahead of the level's registers each
# get delay cells, one at a time, two at most
proc land_macro_clocks {macros window cell} {
  set block [ord::get_db_block]
  set added 0
  foreach {master pin clock} $macros {
    set target [mean [flop_arrivals * $clock]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] != $master} {
        continue
      }
      set iterm [$inst findITerm $pin]
      set path [get_pins [$inst getName]/$pin]
      set before [clock_arrival $path $clock]
      set time $before
      for {set step 0} {$step < 2 && $time != "" && $target - $time > $window} {incr step} {
        set name macro_clock_delay_$added
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set source [$iterm getNet]
        lassign [center_of [$iterm getBBox]] x y
        move_cells_to [list $buffer] [list $x $y]
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        estimate_parasitics -placement
        set time [clock_arrival $path $clock]
        incr added
      }
      if {$time != $before} {
        puts [format "%s/%s: %.1f ps to %.1f ps, registers at %.1f ps" [plain_name $inst] $pin $before $time $target]
      }
    }
  }
  global_connect
  puts "macro clock pins: $added delay cells"
}
