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

# finer steps: each delay cell at the root takes, in turn, the kind that puts the latest register
# nearest below the aim; a cell's kinds differ by a few picoseconds, the cells by about twenty
proc tune_core_tree {clock kinds aim} {
  set block [ord::get_db_block]
  set latest [latest_arrival * $clock]
  foreach inst [$block getInsts] {
    if {![string match clock_root_delay_* [$inst getName]]} {
      continue
    }
    set best [list $latest [[$inst getMaster] getName]]
    foreach kind $kinds {
      $inst swapMaster [[ord::get_db] findMaster $kind]
      estimate_parasitics -placement
      set now [latest_arrival * $clock]
      if {$now <= $aim && $now > [lindex $best 0]} {
        set best [list $now $kind]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set latest [latest_arrival * $clock]
    puts [format "core tree: %s as %s, latest register at %.1f ps" [$inst getName] [lindex $best 1] $latest]
  }
  return $latest
}

# on the extracted routes, where the clock step's estimate no longer counts: the delay cells at
# the root of each tree take, in turn, the kind that lands the tree's latest register nearest
# below the aim (the input registers' tree on its own registers first, then the core tree on
# every register of the level), and the leaves that land more than the window ahead of the
# latest leaf take the size or threshold voltage that brings them nearest below it. Only masters
# change; the caller legalizes and routes the touched nets again.
proc land_routed_clocks {clock aim roots kinds window leaf_cells} {
  set block [ord::get_db_block]
  set changed {}
  foreach {cells registers} $roots {
    set latest [latest_arrival $registers $clock]
    puts [format "routed clocks: %s latest %.1f ps, aim %.1f ps" $registers $latest $aim]
    foreach inst [lsort [lmap inst [$block getInsts] {
        expr {[string match $cells [$inst getName]] ? $inst : [continue]}}]] {
      set start [[$inst getMaster] getName]
      set best [expr {$latest <= $aim ? [list $latest $start] : {}}]
      set fastest [list $latest $start]
      foreach kind $kinds {
        $inst swapMaster [[ord::get_db] findMaster $kind]
        set now [latest_arrival $registers $clock]
        if {$now <= $aim && ($best == {} || $now > [lindex $best 0])} {
          set best [list $now $kind]
        }
        if {$now < [lindex $fastest 0]} {
          set fastest [list $now $kind]
        }
      }
      if {$best == {}} {
        set best $fastest
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      set latest [lindex $best 0]
      if {[lindex $best 1] != $start} {
        lappend changed $inst
      }
      puts [format "routed clocks: %s %s to %s, latest %.1f ps" [$inst getName] $start [lindex $best 1] $latest]
    }
  }

  # leaves of the core tree, each on the latest of its registers, lifted towards the latest leaf
  # and none past the aim; a cell that drives anything but register clock pins (a tree buffer, a
  # divider's tap) is no leaf here
  set leaves [register_leaves $clock]
  set times [dict create]
  dict for {leaf flops} $leaves {
    set time [leaf_latest $flops $clock]
    if {$time == ""} {
      dict unset leaves $leaf
      continue
    }
    dict set times $leaf $time
  }
  set values [dict values $times]
  set top [tcl::mathfunc::min $aim [tcl::mathfunc::max {*}$values]]
  puts [format "routed clocks: %d leaves, %.1f to %.1f ps" [dict size $leaves] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
  set resized 0
  dict for {leaf flops} $leaves {
    set time [dict get $times $leaf]
    if {$top - $time <= $window || [$leaf isDoNotTouch]} {
      continue
    }
    set start [[$leaf getMaster] getName]
    set best [list $start $time]
    foreach cell $leaf_cells {
      $leaf swapMaster [[ord::get_db] findMaster $cell]
      set now [leaf_latest $flops $clock]
      if {$now <= $top && $now > [lindex $best 1]} {
        set best [list $cell $now]
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    dict set times $leaf [lindex $best 1]
    if {[lindex $best 0] != $start} {
      lappend changed $leaf
      incr resized
    }
  }
  # the leaves that the others' new sizes pushed past the aim come back below it
  dict for {leaf flops} $leaves {
    set time [leaf_latest $flops $clock]
    if {$time <= $top || [$leaf isDoNotTouch]} {
      dict set times $leaf $time
      continue
    }
    set start [[$leaf getMaster] getName]
    set best [list $start $time]
    foreach cell $leaf_cells {
      $leaf swapMaster [[ord::get_db] findMaster $cell]
      set now [leaf_latest $flops $clock]
      set held [lindex $best 1]
      if {($held > $top && $now < $held) || ($now <= $top && $now > $held)} {
        set best [list $cell $now]
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    dict set times $leaf [lindex $best 1]
    if {[lindex $best 0] != $start && [lsearch -exact $changed $leaf] < 0} {
      lappend changed $leaf
    }
  }
  set values [dict values $times]
  # the earliest register of the tree, the dividers at the clock entry left out as the spread
  # check leaves them out
  set earliest $top
  foreach time [flop_arrivals * $clock 100000] {
    if {$time > $top - 100.0} {
      set earliest [expr {min($earliest, $time)}]
    }
  }
  puts [format "routed clocks: %d leaves resized, now %.1f to %.1f ps; registers %.1f to %.1f ps" $resized \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $earliest [latest_arrival * $clock]]

  # macro clock pins on leaves of their own land no earlier than the earliest register, as near
  # to it as the leaf's kinds allow
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [lsearch -exact $::routed_macro_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "CLOCK"} {
        continue
      }
      set driver [net_driver $net]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set time [clock_arrival $pin $clock]
      if {$driver == "" || $time == "" || $time >= $earliest || [llength [$net getITerms]] != 2
          || ![single_input_cell [$driver getInst]] || [[$driver getInst] isDoNotTouch]} {
        continue
      }
      set leaf [$driver getInst]
      set start [[$leaf getMaster] getName]
      set best [list $start $time]
      foreach cell $leaf_cells {
        $leaf swapMaster [[ord::get_db] findMaster $cell]
        set now [clock_arrival $pin $clock]
        set held [lindex $best 1]
        if {$now <= $top && (($held < $earliest && $now > $held) || ($now >= $earliest && $now < $held))} {
          set best [list $cell $now]
        }
      }
      $leaf swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      if {[lindex $best 0] != $start} {
        lappend changed $leaf
        incr moved
      }
      puts [format "routed clocks: %s/%s %.1f to %.1f ps on %s" [$inst getName] [[$iterm getMTerm] getName] \
        $time [lindex $best 1] [lindex $best 0]]
    }
  }
  puts "routed clocks: $moved macro clock leaves changed"
  return $changed
}

# after the last route: the roots' delay cells and the leaves past the aim take the other
# threshold voltage of their size where that lands nearer below the aim. The twin has the same
# footprint and pins, so no wire changes.
proc trim_routed_clocks {clock aim roots window} {
  set block [ord::get_db_block]
  set swapped 0
  set cells {}
  foreach {pattern registers} $roots {
    foreach inst [lsort [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]] {
      lappend cells [list $inst $registers]
    }
  }
  # leaves past the aim, and leaves more than the window ahead of it
  dict for {leaf flops} [register_leaves $clock] {
    set time [leaf_latest $flops $clock]
    if {![$leaf isDoNotTouch] && $time != "" && ($time > $aim || $time < $aim - $window) && $time > $aim - 100.0} {
      lappend cells [list $leaf $flops]
    }
  }
  foreach item $cells {
    lassign $item inst registers
    set measure [expr {[llength $registers] == 1 ? [list latest_arrival $registers $clock] : [list leaf_latest $registers $clock]}]
    set start [[$inst getMaster] getName]
    set twin [regsub {_ASAP7_75t_(SL|L)$} $start {}]_ASAP7_75t_[expr {[string match *_SL $start] ? "L" : "SL"}]
    set before [{*}$measure]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set after [{*}$measure]
    if {!(($before > $aim && $after < $before) || ($after <= $aim && $after > $before))} {
      $inst swapMaster [[ord::get_db] findMaster $start]
    } else {
      incr swapped
    }
  }
  puts [format "routed clocks: %d of %d cells swapped to their other threshold voltage; latest register %.1f ps, aim %.1f ps" \
    $swapped [llength $cells] [latest_arrival * $clock] $aim]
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

# leaves of a clock's tree: the clock cells whose nets reach flops of the pattern directly,
# each with its flops
proc tree_leaves {pattern clock} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || ![string match $pattern [plain_name $inst]]} {
      continue
    }
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver == "" || ![single_input_cell [$driver getInst]] || [[$driver getInst] getMaster] == $master} {
      continue
    }
    dict lappend leaves [$driver getInst] $inst
  }
  return $leaves
}

# the leaves of the level's trees that drive register clock pins and nothing else
proc register_leaves {clock} {
  set leaves [dict create]
  dict for {leaf flops} [tree_leaves * $clock] {
    set net [[lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set others 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && (![$master isSequential] || [$master isBlock])} {
        incr others
      }
    }
    if {!$others} {
      dict set leaves $leaf $flops
    }
  }
  return $leaves
}

# the latest clock arrival among the registers of a leaf
proc leaf_latest {flops clock} {
  set times {}
  foreach flop $flops {
    set time [clock_arrival [get_pins [$flop getName]/CLK] $clock]
    if {$time != ""} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
}

proc leaf_arrival {flops clock} {
  set times {}
  foreach flop [lrange $flops 0 5] {
    set time [clock_arrival [get_pins [$flop getName]/CLK] $clock]
    if {$time != ""} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [mean $times] : ""}]
}

# a delay cell ahead of a leaf, on its input
proc delay_leaf {leaf cell index} {
  set input [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set source [$input getNet]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] leaf_delay_$index]
  set net [odb::dbNet_create $block leaf_delay_${index}_net]
  $net setSigType CLOCK
  lassign [center_of [$leaf getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $input disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $input connect $net
  return $buffer
}

# leaves that land more than a window ahead of the latest leaf come later: a delay cell ahead of
# those that lag by more than the cell's delay, then each such leaf in the size and threshold
# voltage that lands it nearest the latest without passing it. The registers of the tree then
# spread over less than the tree builder left them.
proc even_tree_leaves {pattern clock window delay_cell leaf_cells} {
  set leaves [tree_leaves $pattern $clock]
  set lags {}
  set latest 0.0
  dict for {leaf flops} $leaves {
    set time [leaf_arrival $flops $clock]
    if {$time == ""} {
      dict unset leaves $leaf
      continue
    }
    lappend lags [list $leaf $time]
    set latest [expr {max($latest, $time)}]
  }
  set lags [lsort -real -index 1 $lags]
  set earliest [lindex $lags 0 1]
  puts [format "leaves: %d of %s, %.1f to %.1f ps" [llength $lags] $clock $earliest $latest]

  # the delay cell's own delay, measured on the earliest leaf
  set probe [lindex $lags 0 0]
  set buffer [delay_leaf $probe $delay_cell probe]
  estimate_parasitics -placement
  set step [expr {[leaf_arrival [dict get $leaves $probe] $clock] - $earliest}]
  remove_tree_root_delay [$buffer findITerm A]
  set delayed 0
  foreach entry $lags {
    lassign $entry leaf time
    if {$latest - $time > $step + $window} {
      delay_leaf $leaf $delay_cell $delayed
      incr delayed
    }
  }
  global_connect
  estimate_parasitics -placement

  # sizes and threshold voltages, leaf by leaf
  set resized 0
  set times {}
  dict for {leaf flops} $leaves {
    set time [leaf_arrival $flops $clock]
    if {$latest - $time <= $window} {
      lappend times $time
      continue
    }
    set best [list [[$leaf getMaster] getName] $time]
    foreach cell $leaf_cells {
      $leaf swapMaster [[ord::get_db] findMaster $cell]
      set now [leaf_arrival $flops $clock]
      if {$now <= $latest && $now > [lindex $best 1]} {
        set best [list $cell $now]
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    lappend times [lindex $best 1]
    incr resized
  }
  puts [format "leaves: %d delay cells (%.1f ps), %d resized; now %.1f to %.1f ps" $delayed $step $resized \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# the tree builder hangs each clock gate on a leaf of the core tree, one level deeper than the free
# registers, so the gated registers land latest. Each gate moves up the tree, a buffer at a time,
# while its registers stay no later than the latest free register; the free registers then set the
# level's latest arrival.
proc hoist_clock_gates {clock} {
  set block [ord::get_db_block]
  set gates {}
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set flops [tree_registers $inst]
      lappend gates [list $inst $flops]
      foreach flop $flops {
        dict set gated $flop 1
      }
    }
  }
  set free {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![dict exists $gated $inst]} {
      lappend free $inst
    }
  }
  set free_latest 0.0
  foreach flop $free {
    set time [clock_arrival [get_pins [$flop getName]/CLK] $clock]
    if {$time != ""} {
      set free_latest [expr {max($free_latest, $time)}]
    }
  }
  puts [format "gates: free registers latest at %.1f ps" $free_latest]
  set moved 0
  set delayed 0
  foreach entry $gates {
    lassign $entry gate flops
    set pin [$gate findITerm CLK]
    set before [gated_latest $flops $clock]
    set now $before
    while {$now > $free_latest + $::gate_tolerance} {
      set driver [net_driver [$pin getNet]]
      if {$driver == "" || ![single_input_cell [$driver getInst]]} {
        break
      }
      set input [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set current [$pin getNet]
      $pin disconnect
      $pin connect [$input getNet]
      estimate_parasitics -placement
      set trial [gated_latest $flops $clock]
      if {$trial >= $now} {
        $pin disconnect
        $pin connect $current
        estimate_parasitics -placement
        break
      }
      set now $trial
      incr moved
    }

    # a gate that landed its registers early gets delay cells ahead of it, as the core tree's root does
    for {set step 0} {$step < 3 && $free_latest - $now > $::gate_tolerance} {incr step} {
      set source [$pin getNet]
      set name gate_delay_$delayed
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::gate_delay_cells 0]] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      lassign [center_of [$gate getBBox]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $pin disconnect
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $pin connect $net
      estimate_parasitics -placement
      set trial [gated_latest $flops $clock]
      foreach cell [lrange $::gate_delay_cells 1 end] {
        if {$trial <= $free_latest + $::gate_tolerance} {
          break
        }
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set trial [gated_latest $flops $clock]
      }
      if {$trial > $free_latest + $::gate_tolerance} {
        remove_tree_root_delay [$buffer findITerm A]
        break
      }
      set now $trial
      incr delayed
    }
    puts [format "gates: %-45s %.1f -> %.1f ps" [plain_name $gate] $before $now]
  }
  global_connect
  puts "gates: $moved moves up the tree, $delayed delay cells"
}

proc gated_latest {flops clock} {
  set latest 0.0
  set step [expr {max(1, [llength $flops] / 40)}]
  for {set index 0} {$index < [llength $flops]} {incr index $step} {
    set time [clock_arrival [get_pins [[lindex $flops $index] getName]/CLK] $clock]
    if {$time != ""} {
      set latest [expr {max($latest, $time)}]
    }
  }
  return $latest
}

# registers on the tree behind a cell (a gate or a buffer)
proc tree_registers {root} {
  set nets {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set flops {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
      } elseif {[single_input_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $flops
}
