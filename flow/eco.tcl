source flow/common.tcl
source flow/pins.tcl
source flow/clocks.tcl
source flow/spares.tcl
source flow/eco_grid.tcl
set ::clock_tree_built 1

# the routed release layout
read_timing_views {slow fast}
read_db $::env(ECO_START)
read_sdc $::env(SDC)
set_max_transition $::repair_max_slew [current_design]
set_wire_values
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
report_stage $build/eco_start.report.txt
foreach adjustment $routing_adjustments {
  lassign $adjustment layer share
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# fill and decap cells leave for the ECO and come back at its end; the cells of the start are
# kept with their places and locked whenever new cells are legalised
remove_fillers

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}

source $::env(ECO_PATCH)

# nets that lose, gain or change a pin are rerouted
set touched [dict create]
proc touch {net} {
  if {$net != "NULL" && $net != ""} {
    dict set ::touched [$net getName] 1
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block eco_net_[string map {\\ {} . _ [ _ ] _ $ _} [$inst getName]]_$pin]
    $iterm connect $net
  }
  return $net
}

# a reference of the patch as a net of the layout
set new_cells [dict create]
set ties [dict create]
proc layout_net {source} {
  lassign $source kind name pin
  switch $kind {
    port {
      # behind the port's buffer, since no logic may meet a port without one
      set net [[$::block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
          return [output_net [$iterm getInst] Y]
        }
      }
      return $net
    }
    cell - gate {
      if {![dict exists $::instances $name]} {
        error "eco: $name is not in the layout"
      }
      return [output_net [dict get $::instances $name] $pin]
    }
    new {
      return [output_net [dict get $::new_cells $name] $pin]
    }
    const {
      if {![dict exists $::ties $name]} {
        set master [[ord::get_db] findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
        set inst [odb::dbInst_create $::block $master eco_tie$name]
        dict set ::new_cells eco_tie$name $inst
        set net [odb::dbNet_create $::block eco_tie${name}_net]
        [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
        dict set ::ties $name $net
      }
      return [dict get $::ties $name]
    }
  }
  error "eco: unknown source kind $kind"
}

# gates of the new cones, then their inputs, then the changed register and macro pins
foreach gate $patch_gates {
  lassign $gate name master_name
  dict set new_cells $name [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
}
foreach gate $patch_gates {
  lassign $gate name master_name output inputs
  set inst [dict get $new_cells $name]
  touch [output_net $inst $output]
  foreach input $inputs {
    lassign $input pin source
    set net [layout_net $source]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
set released {}
foreach endpoint $patch_endpoints {
  lassign $endpoint instance pin source
  set inst [dict get $instances $instance]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [layout_net $source]
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  if {$old != "NULL"} {
    lappend released [$old getName]
  }
}

# gates that drive nothing any more go, back through their cones; registers, macros, the
# clock tree and dont_touch cells stay
set removed {}
while {[llength $released]} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net == "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver == ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch] || [$net getSigType] == "CLOCK"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend released [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  lappend removed "[string map {\\ {}} [$driver getName]] [$master getName]"
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# the free site nearest a point within 10 um; fill and cells placed here before count as free
# and taken as the stage knows them
proc place_on_free_site {inst x y} {
  set reach [expr {10 * $::units}]
  set width [[$inst getMaster] getWidth]
  set near {}
  foreach other [$::block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x - $reach - $width && [$other_box xMin] < $x + $reach + $width
        && [$other_box yMax] > $y - $reach - $width && [$other_box yMin] < $y + $reach + $width
        && $other != $inst && [$other getPlacementStatus] != "NONE" && ![string match FILLER_* [$other getName]]} {
      lappend near [list [$other_box xMin] [$other_box xMax] [$other_box yMin] [$other_box yMax]]
    }
  }
  foreach blockage [$::block getBlockages] {
    set other_box [$blockage getBBox]
    lappend near [list [$other_box xMin] [$other_box xMax] [$other_box yMin] [$other_box yMax]]
  }
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $y) > $reach || [$box xMin] > $x + $reach || [$box xMax] < $x - $reach} {
      continue
    }
    set pitch [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set taken {}
    foreach span $near {
      if {[lindex $span 2] < [$box yMax] && [$box yMin] < [lindex $span 3]} {
        lappend taken $span
      }
    }
    for {set step 0} {$step <= $reach} {incr step $pitch} {
      foreach side {-1 1} {
        set at [expr {$origin + round(double($x - $width / 2 + $side * $step - $origin) / $pitch) * $pitch}]
        if {$at < [$box xMin] || $at + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach span $taken {
          if {[lindex $span 0] < $at + $width && $at < [lindex $span 1]} {
            set free 0
            break
          }
        }
        if {$free} {
          set distance [expr {$step + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
          if {$best == "" || $distance < [lindex $best 0]} {
            set best [list $distance $row $at]
          }
          break
        }
      }
      if {$best != "" && [lindex $best 2] == $at} {
        break
      }
    }
  }
  if {$best == ""} {
    error "eco: no free site for [$inst getName] within 10 um"
  }
  lassign $best distance row at
  $inst setOrient [$row getOrient]
  $inst setLocation $at [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# new gates beside what they connect to, on free sites, where fill may stand
proc place_beside {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst != $inst && [$other_inst getPlacementStatus] != "NONE"} {
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  if {!$count} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  place_on_free_site $inst [expr {$x / $count}] [expr {$y / $count}]
}
dict for {name inst} $new_cells {
  if {[$inst getPlacementStatus] == "NONE"} {
    place_beside $inst
  }
}

# spare cells for later metal-only changes
set spares [insert_spare_cells $level]

# new cells are legalised with every start cell locked
proc legalise_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && [dict exists $::start_places [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set new_insts [dict values $new_cells]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend new_insts $inst
  }
}
set new_names [lmap inst $new_insts {$inst getName}]
legalise_new_cells

# what changed, for the stage's report and the route that follows
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [lrange [dict get $start_places $name] 1 2] != [$inst getLocation]} {
    incr moved
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}
# the partition's west rails fed from both ends: since release 1.1's clock leaves stand on their
# far ends, the static drop there read 3.48 mV against the partition's 3.5 mV
if {$level == "dac_channel"} {
  reinforce_west_rails
}

set channel [open $build/eco_changes.txt w]
puts $channel "endpoints patched [llength $patch_endpoints]"
puts $channel "cells added [expr {[dict size $new_cells]}]"
puts $channel "spare cells added [llength [lsearch -all -glob $new_names spare_*]]"
puts $channel "cells removed [llength $removed]"
puts $channel "start cells moved $moved"
puts $channel "nets touched [dict size $touched]"
foreach spare $spares {
  puts $channel "spare cluster [join $spare]"
}
foreach line $removed {
  puts $channel "removed $line"
}
close $channel
puts [exec head -8 $build/eco_changes.txt]
if {$moved} {
  error "eco: $moved start cells moved in legalisation"
}

# the touched nets lose their wires and are routed again
global_connect
check_supply_pins
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt
detailed_route -output_drc $build/eco.drc.rpt -verbose 1

save_stage
