proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the bits of a port bus, lowest first
proc bus_ports {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus index] && $bus == $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port bus $name"
  }
  set ports {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  return $ports
}

proc bus_slice {name low high} {
  return [lrange [bus_ports $name] $low $high]
}

# horizontal tracks of a layer between two heights, in microns
proc tracks_between {layer low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks {}
  foreach y [$grid getGridY] {
    set y [microns $y]
    if {$y >= $low && $y <= $high} {
      lappend tracks $y
    }
  }
  return $tracks
}

# spreads ports, in order from the bottom, evenly over the tracks of an edge
proc spread_pins {ports edge layer low high} {
  set tracks [tracks_between $layer $low $high]
  set count [llength $ports]
  if {$count > [llength $tracks]} {
    error "[llength $tracks] tracks for $count pins on the $edge edge"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set x [expr {$edge == "west" ? 0.0 : [microns [[[ord::get_db_block] getDieArea] xMax]]}]
  set index 0
  foreach port $ports {
    set y [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge, $layer, [format %.3f [expr {$step * ([lindex $tracks 1] - [lindex $tracks 0])}]] um apart"
}

# puts each port on the track of the block pin that its net reaches
proc align_pins {ports edge layer} {
  set x [expr {$edge == "west" ? 0.0 : [microns [[[ord::get_db_block] getDieArea] xMax]]}]
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set target $iterm
      }
    }
    if {$target == ""} {
      error "port $port reaches no block pin"
    }
    set box [$target getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  puts "pins: [llength $ports] on the $edge edge aligned to block pins"
}

# a buffer at each port whose net reaches anything but the data inputs of registers, macros and
# the inverter that drives an output, kept through the repairs. An inverter that an input drives
# counts as logic, since repair may rebuild it into the gate it drives and leave the port on that
# gate (in_start, run r11). A register's reset, set, scan or enable input counts as logic too:
# sign-off wants a buffer where an input meets one (tx_rst_n, cfg_rst_n and scan_in[7], run r12).
# Where the netlist already has a lone buffer on the port, that buffer is kept instead, since
# repair would otherwise remove it and leave the port on logic. Clock inputs stay as they are.
proc buffer_logic_ports {cell} {
  set block [ord::get_db_block]
  set added 0
  set kept 0
  set clock_ports {scan_clk}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] in $clock_ports && [$bterm getIoType] != "OUTPUT"} {
      continue
    }
    # inputs that take a hold cell as their port buffer get no other
    if {[lsearch -exact [lmap pattern $::hold_buffered_ports {string match $pattern [$bterm getName]}] 1] >= 0} {
      continue
    }
    if {[$net isDoNotTouch]} {
      continue
    }
    set logic 0
    set buffers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] && ![$master isBlock]
          && ([$iterm isInputSignal] || ![string match INVx* [$master getName]])} {
        set logic 1
      }
      if {[$bterm getIoType] == "INPUT" && [$master isSequential] && ![$master isBlock]
          && [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "D"} {
        set logic 1
      }
      if {[string match BUFx* [$master getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {!$logic} {
      continue
    }

    # a port whose net holds only a buffer of the netlist keeps that buffer
    if {[llength [$net getITerms]] == 1 && [llength $buffers] == 1} {
      [lindex $buffers 0] setDoNotTouch 1
      incr kept
      continue
    }
    set name port_buffer_$added
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set inner [odb::dbNet_create $block ${name}_net]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    if {[$bterm getIoType] == "OUTPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    } else {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    set_dont_touch [get_cells $name]
    incr added
  }
  global_connect
  puts "ports: $added buffers at ports that met logic, $kept buffers of the netlist kept at their ports"
}

# inputs whose registers land at the mean clock arrival, from which their minimum input delay
# counts, take a hold cell of the kit as their port buffer, and a pad behind it where that is short
proc buffer_hold_ports {patterns cell} {
  if {![llength $patterns]} {
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set name port_buffer_hold_$added
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr added
  }
  global_connect
  puts "ports: $added inputs buffered by $cell"
}

# the net that a port's pad goes on: behind the port's own hold buffer where it has one
proc pad_net {port} {
  set net [get_nets -of_objects $port]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1} {
    set cell [get_full_name [get_cells -of_objects $loads]]
    if {[string match port_buffer_hold_* $cell]} {
      return [get_full_name [get_nets -of_objects [get_pins $cell/Y]]]
    }
  }
  return [get_full_name $net]
}

# an input whose registers miss hold gets one hold cell, the smallest of the list that covers
# the miss at both corners, and each later stage sizes that cell up where the miss has grown.
# Hold repair would string several small cells on the input instead, one a stage, as the clock
# arrivals move between the estimates.
proc hold_pad {name hold} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch $hold
  foreach pin {A Y} {
    [[$inst findITerm $pin] getNet] setDoNotTouch $hold
  }
}

# a pad between a net and its loads, beside the first load. The resizer's own insertion refuses
# a net whose driver is kept, as a port's hold buffer is.
proc insert_pad {net_name cell name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  lassign [center_of [[[lindex $loads 0] getInst] getBBox]] x y
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $inner
  return $name
}

proc input_slack {net} {
  tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {get_property $pin slack_min}]
}

proc pad_input_ports {patterns cells aim estimate} {
  if {![llength $patterns]} {
    return
  }

  # slacks are read for every port before any cell goes in, so that timing is updated once
  set pads {}
  set missed {}
  foreach port [get_ports $patterns] {
    set net [pad_net $port]
    set pad ""
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $cell]} {
        set pad $cell
      }
    }
    if {$pad != ""} {
      hold_pad $pad 0
      set master [get_property [get_cells $pad] ref_name]
      lappend pads [list $pad [get_full_name [get_nets -of_objects [get_pins $pad/Y]]] [lsearch $cells $master]]
    } elseif {$aim != "" && [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
              && [input_slack $net] < $aim} {
      lappend missed $net
    }
  }
  foreach net $missed {
    set name [insert_pad $net [lindex $cells 0] hold_input_[llength $pads]]
    lappend pads [list $name ${name}_net 0]
  }
  if {[llength $missed]} {
    global_connect
  }
  {*}$estimate

  # each pass moves the pads that still miss one size up; with no aim the pads stay as they are
  set grown 0
  for {set pass 1} {$aim != "" && $pass < [llength $cells]} {incr pass} {
    set grow {}
    set next {}
    foreach pad $pads {
      lassign $pad name net size
      if {[input_slack $net] < $aim && $size + 1 < [llength $cells]} {
        incr size
        lappend grow [list $name [lindex $cells $size]]
      }
      lappend next [list $name $net $size]
    }
    foreach change $grow {
      replace_cell [get_cells [lindex $change 0]] [lindex $change 1]
    }
    incr grown [llength $grow]
    set pads $next
    {*}$estimate
    if {![llength $grow]} {
      break
    }
  }

  # the pads and their two nets are kept from the repairs, which would size the pads for area
  # or put a second cell beside them where an input meets hold narrowly
  set sizes [dict create]
  set short 0
  foreach pad $pads {
    lassign $pad name net size
    dict incr sizes [get_property [get_cells $name] ref_name]
    if {$aim != ""} {
      incr short [expr {[input_slack $net] < $aim}]
    }
    hold_pad $name 1
  }
  set reach [expr {$aim == "" ? "kept as they were" : "$short still under [format %.1f $aim] ps"}]
  puts "input hold cells: [llength $pads], [llength $missed] new, $grown sized up ([join [lmap {cell count} $sizes {format "%d %s" $count $cell}] {, }]), $reach"
}

# an input to which hold repair gave two or more cells in series keeps the first alone, in the
# smallest kind of the list that meets the margin there, or the largest where none does; the
# target allows one hold cell on each input
proc single_input_hold {patterns cells margin} {
  set block [ord::get_db_block]
  set merged 0
  set short 0
  foreach port [get_ports $patterns] {
    set net [$block findNet [pad_net $port]]
    set chain {}
    while {$net != "NULL"} {
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
      if {[llength $loads] != 1 || ![string match hold* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      lappend chain [[lindex $loads 0] getInst]
      set net [[[lindex $chain end] findITerm Y] getNet]
    }
    if {[llength $chain] < 2} {
      continue
    }
    set kept [lindex $chain 0]
    set kept_net [[$kept findITerm Y] getNet]
    # the input pads and their nets are kept from the repairs; the marks are lifted for the
    # change and set again on the cell that stays
    foreach inst $chain {
      $inst setDoNotTouch 0
      foreach pin {A Y} {
        [[$inst findITerm $pin] getNet] setDoNotTouch 0
      }
    }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $kept_net
    }
    foreach inst [lrange $chain 1 end] {
      set inner [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$inner getITerms]] == 0} {
        odb::dbNet_destroy $inner
      }
    }
    set met 0
    foreach cell $cells {
      $kept swapMaster [[ord::get_db] findMaster $cell]
      if {[input_slack [$kept_net getName]] >= $margin} {
        set met 1
        break
      }
    }
    hold_pad [$kept getName] 1
    incr merged
    incr short [expr {!$met}]
    puts "input hold: [plain_name $kept] alone on [get_full_name $port] as [[$kept getMaster] getName], [expr {$met ? "meets" : "short of"}] $margin ps"
  }
  puts "input hold: $merged inputs back to one hold cell, $short of them short of the margin"
}
