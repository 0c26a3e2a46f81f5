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

# a buffer at each port whose net reaches logic directly, kept through the repairs; ports that
# meet only registers, buffers or inverters, and clock inputs, stay as they are
proc buffer_logic_ports {cell} {
  set block [ord::get_db_block]
  set added 0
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
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] && ![$master isBlock] && ![regexp {^(BUF|INV)} [$master getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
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
  puts "ports: $added buffers at ports that met logic"
}
