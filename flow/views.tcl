source flow/common.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)

# one corner a session, so that each view keeps its own clock-to-output
read_timing_views $corner
read_db $build/10_finish.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_wire_values
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
# the port budgets' reference register is picked again on the extracted wires
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
# shift-mode views take their own names and leave the layout views alone
if {[info exists ::env(VIEW_MODE)]} {
  set name ${level}_$::env(VIEW_MODE)_$corner
  write_timing_model -library_name $name $views/$name.lib
  exit
}
write_spef $views/${level}_$corner.spef

# the abstract blocks every layer in use over the whole outline; a layer with reserved bands then
# gets its blockage again as the strips between the bands, so that the bands show free
proc open_reserved_bands {lef layer} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] == $layer} {
      lappend bands [list [expr {[$box xMin] / $unit}] [expr {[$box xMax] / $unit}]]
    }
  }
  if {![llength $bands]} {
    error "no reserved bands on $layer"
  }
  set die [$block getDieArea]
  set width [expr {[$die xMax] / $unit}]
  set height [expr {[$die yMax] / $unit}]
  set strips {}
  set x 0.0
  foreach band [lsort -real -index 0 $bands] {
    lassign $band low high
    if {$low > $x} {
      lappend strips [format "      RECT %.3f 0 %.3f %.3f ;" $x $low $height]
    }
    set x $high
  }
  if {$x < $width} {
    lappend strips [format "      RECT %.3f 0 %.3f %.3f ;" $x $width $height]
  }

  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set result {}
  set section ""
  set replaced 0
  foreach line $lines {
    set word [lindex $line 0]
    if {$word == "OBS"} {
      set section obs
    } elseif {$section == "obs" && $word == "END"} {
      set section ""
    }
    if {$section == "obs" && $word == "LAYER"} {
      set skipping [expr {[lindex $line 1] == $layer}]
      lappend result $line
      if {$skipping} {
        lappend result {*}$strips
        incr replaced
      }
      continue
    }
    if {$section == "obs" && $word == "RECT" && [info exists skipping] && $skipping} {
      continue
    }
    lappend result $line
  }
  if {$replaced != 1} {
    error "the abstract has $replaced obstructions on $layer, not one"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "abstract: $layer blocked in [llength $strips] strips around [llength $bands] reserved bands"
}

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  if {$abstract_free_layer != ""} {
    open_reserved_bands $views/$level.lef $abstract_free_layer
  }
  write_verilog $views/$level.v
}
