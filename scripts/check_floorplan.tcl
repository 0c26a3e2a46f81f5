# targets of the specification by level, and the items checked
set targets {
  dac_channel {
    items {
      utilization "planned utilization" keep-outs "routing blockages" "pin sides" "pin spacing" "pin order"
      "middle pin" macros "scan chain count" "scan chain ends" "scan chain file" "scan chain length"
      "scan chain clocks" "scan synchronizers" "scan coverage" "routing layers"
    }
    utilization_pct 56.0
    top_layer M5
    supply_top_layer M5
    east_ports {^(dac_data\[[0-9]+\]|dac_clk)$}
    pin_spacing_um {west 0.096 east 0.096}
    bus_spacing_um {row_data 0.192}
    ordered_bus dac_data
    middle_pin dac_clk
    middle_tolerance_um 0.5
    macros {}
    chains 8
    chain_flops 1000
  }
  dac_serializer {
    items {
      keep-outs "M7 reservation" "pin sides" "pin spacing" "east pins aligned" "port buffers" macros
      "macro orientation" "partition stack" "scan chain count" "scan chain ends" "scan chain file"
      "scan chain length" "scan chain clocks" "scan synchronizers" "scan coverage" "partition scan pins"
      "routing layers"
    }
    top_layer M7
    supply_top_layer M9
    reserved_m7_share 1/3
    east_ports {^(dac[0-3]_data\[[0-9]+\]|dac[0-3]_clk)$}
    pin_spacing_um {west 0.192 east 0.096}
    bus_spacing_um {in_data 0.192}
    macros {fakeram7_64x256 16 dac_channel 4}
    sram_facing {0 east 1 west}
    sram_rows 8
    partition_channel_um 12.0
    partition_chains 32
    chains 8
    chain_flops 1000
  }
}

# reset synchronizer flops keep their RTL names; they are never scan flops
set synchronizer_flop {(^|\.)stage[12]_n(\$|\[|$)}

set results {}

proc item {name passed text {details {}}} {
  lappend ::results $name [expr {$passed ? 1 : 0}]
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $name: $text"
  foreach detail [lrange $details 0 9] {
    puts "        $detail"
  }
  if {[llength $details] > 10} {
    puts "        and [expr {[llength $details] - 10}] more"
  }
}

# a query that finds nothing stops the check
proc need {value what} {
  if {$value eq "" || $value eq "NULL"} {
    error "no $what"
  }
  return $value
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [format %.3f [microns $value]]
}

proc box {object} {
  set bbox [$object getBBox]
  return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

proc overlaps {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc middle_y {box} {
  return [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}

proc rank {layer} {
  set tech_layer [need [[ord::get_db_tech] findLayer $layer] "layer $layer"]
  if {[$tech_layer getType] ne "ROUTING"} {
    error "$layer is no routing layer"
  }
  return [$tech_layer getRoutingLevel]
}

proc layer_range {name value} {
  if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $value -> low high]} {
    error "setting $name is not a layer range: $value"
  }
  return [list $low $high]
}

proc signal_bterms {} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# pin shapes of a port as {layer x1 y1 x2 y2}
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc edge_of {shape} {
  lassign $::die x1 y1 x2 y2
  lassign $shape layer sx1 sy1 sx2 sy2
  set edges {}
  if {$sx1 <= $x1} { lappend edges west }
  if {$sx2 >= $x2} { lappend edges east }
  if {$sy1 <= $y1} { lappend edges south }
  if {$sy2 >= $y2} { lappend edges north }
  if {[llength $edges] == 1} {
    return $edges
  }
  return [expr {[llength $edges] ? "corner" : "inside"}]
}

# a cell of one signal input and one signal output, such as a buffer or an inverter
set single_stages [dict create]

proc single_stage {master} {
  set name [$master getName]
  if {![dict exists $::single_stages $name]} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      }
    }
    set stage {}
    if {![$master isBlock] && [llength $inputs] == 1 && [llength $outputs] == 1} {
      set stage [concat $inputs $outputs]
    }
    dict set ::single_stages $name $stage
  }
  return [dict get $::single_stages $name]
}

# nets reached from a net through buffers and inverters, such as repair inserts
proc buffered {net} {
  set reached [dict create $net 1]
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set stage [single_stage [$inst getMaster]]
        if {$stage ne "" && [[$iterm getMTerm] getName] eq [lindex $stage 0]} {
          set output [[$inst findITerm [lindex $stage 1]] getNet]
          if {$output ne "NULL" && ![dict exists $reached $output]} {
            dict set reached $output 1
            lappend following $output
          }
        }
      }
    }
    set frontier $following
  }
  return [dict keys $reached]
}

# the pin that drives a net, back through buffers and inverters: {driver cells passed}
proc source_of {net} {
  set cells {}
  while {[llength $cells] < 64} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return [list "" $cells]
    }
    set driver [lindex $drivers 0]
    set stage [single_stage [[$driver getInst] getMaster]]
    if {$stage eq ""} {
      return [list $driver $cells]
    }
    lappend cells [$driver getInst]
    set net [[[$driver getInst] findITerm [lindex $stage 0]] getNet]
    if {$net eq "NULL"} {
      return [list "" $cells]
    }
  }
  return [list "" $cells]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm SI] ne "NULL"}]
}

# a chain from its scan_in port through the scan inputs to its scan_out port: {flops fault}
proc trace_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [need [[need [$block findBTerm $scan_in] "port $scan_in"] getNet] "net at $scan_in"]
  set end [need [[need [$block findBTerm $scan_out] "port $scan_out"] getNet] "net at $scan_out"]
  set flops {}
  set seen [dict create]
  while {1} {
    set nets [buffered $net]
    set loads {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend loads [$iterm getInst]
        }
      }
    }
    if {[llength $loads] > 1} {
      set after [expr {[llength $flops] ? [plain [[lindex $flops end] getName]] : $scan_in}]
      return [list $flops "[llength $loads] scan inputs after $after"]
    }
    if {![llength $loads]} {
      if {$end in $nets} {
        return [list $flops ""]
      }
      return [list $flops "the last flop does not reach $scan_out"]
    }
    set flop [lindex $loads 0]
    if {[dict exists $seen $flop]} {
      return [list $flops "a loop at [plain [$flop getName]]"]
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $flops "[plain [$flop getName]] drives no net"]
    }
  }
}

proc read_chain_file {path} {
  set channel [open $path r]
  set chains {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [lindex $words 0] eq "#"} {
      continue
    }
    if {[lindex $words 0] eq "chain" && [llength $words] == 6 && [string is digit [lindex $words 1]]
        && [string is digit [lindex $words 5]]} {
      lassign $words - index scan_in scan_out clock length
      dict set chains $index [dict create scan_in $scan_in scan_out $scan_out clock $clock length $length flops {}]
    } elseif {[llength $words] == 4 && [string is digit [lindex $words 0]] && [string is digit [lindex $words 1]]
              && [lindex $words 3] in {0 1}} {
      lassign $words index position flop
      if {![dict exists $chains $index] || $position != [llength [dict get $chains $index flops]] + 1} {
        error "$path:$number: flop out of order"
      }
      dict with chains $index {
        lappend flops $flop
      }
    } else {
      error "$path:$number: cannot read '$line'"
    }
  }
  close $channel
  if {![dict size $chains]} {
    error "$path: no chains"
  }
  return $chains
}

if {[catch {
  source flow/common.tcl
  source flow/pins.tcl
  set settings_files [list flow/$level.tcl]
  if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
    source $::env(FLOORPLAN_SETTINGS)
    lappend settings_files $::env(FLOORPLAN_SETTINGS)
  }
  if {![dict exists $targets $level]} {
    error "no targets for level $level"
  }
  set target [dict get $targets $level]

  read_timing_views
  if {[catch {read_db $::env(FLOORPLAN_DB)} message]} {
    error "cannot read $::env(FLOORPLAN_DB): $message"
  }
  read_sdc $::env(SDC)
  set block [need [ord::get_db_block] "block in $::env(FLOORPLAN_DB)"]
  if {[$block getName] ne $level} {
    error "$::env(FLOORPLAN_DB) holds [$block getName], not $level"
  }
  set chains [read_chain_file $::env(FLOORPLAN_CHAINS)]
  set area [$block getDieArea]
  set die [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  lassign $die die_x1 die_y1 die_x2 die_y2
  set rows {}
  foreach row [$block getRows] {
    lappend rows [box $row]
  }
  need $rows "core rows"

  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  need $cells "standard cells"
  puts "floorplan of $level: $::env(FLOORPLAN_DB), settings [join $settings_files { and }]"

  # utilization of the placed partition, taps included
  if {[dict exists $target utilization_pct]} {
    set limit [dict get $target utilization_pct]
    set cell_area 0.0
    set unplaced {}
    foreach inst $cells {
      set master [$inst getMaster]
      if {![string match CORE* [$master getType]]} {
        continue
      }
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced "unplaced: [plain [$inst getName]]"
        continue
      }
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_area 0.0
    foreach row $rows {
      lassign $row x1 y1 x2 y2
      set core_area [expr {$core_area + [microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
    }
    set share [expr {100.0 * $cell_area / $core_area}]
    item utilization [expr {$share <= $limit && ![llength $unplaced]}] \
      "[format %.1f $share]% = [format %.1f $cell_area] um2 of placed cells and taps / [format %.1f $core_area] um2 of core rows, limit [format %.0f $limit]%" \
      $unplaced
    set planned [expr {100.0 * $target_utilization}]
    item "planned utilization" [expr {$planned <= $limit + 1e-6}] \
      "the settings size the outline for [format %.0f $planned]%, limit [format %.0f $limit]%"
  }

  # keep-outs: macro halos and placement blockages hold no row and no cell
  set halo_x [dbu $macro_row_halo_x]
  set halo_y [dbu $macro_row_halo_y]
  set zones {}
  foreach inst $macros {
    lassign [box $inst] x1 y1 x2 y2
    lappend zones "halo of [plain [$inst getName]]" [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
  }
  set placement_blockages [$block getBlockages]
  foreach blockage $placement_blockages {
    lappend zones "placement blockage" [box $blockage]
  }
  set faults {}
  set cell_boxes {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
      lappend cell_boxes [plain [$inst getName]] [box $inst]
    }
  }
  foreach {label zone} $zones {
    foreach row $rows {
      if {[overlaps $row $zone]} {
        lappend faults "a row enters the $label"
        break
      }
    }
    set inside {}
    foreach {name cell_box} $cell_boxes {
      if {[overlaps $cell_box $zone]} {
        lappend inside $name
      }
    }
    if {[llength $inside]} {
      lappend faults "[llength $inside] cells in the $label, [lindex $inside 0] first"
    }
  }
  item keep-outs [expr {![llength $faults]}] \
    "[llength $macros] macros with row halos of [format %.3f $macro_row_halo_x] by [format %.3f $macro_row_halo_y] um, [llength $placement_blockages] placement blockages, and no row or cell inside either" \
    $faults

  # routing blockages: none in the partition, the M7 reservation at the top
  set obstructions [$block getObstructions]
  if {![dict exists $target reserved_m7_share]} {
    set faults {}
    foreach obstruction $obstructions {
      set shape [$obstruction getBBox]
      lappend faults "[[$shape getTechLayer] getName] blockage at x [um [$shape xMin]] um"
    }
    item "routing blockages" [expr {![llength $faults]}] "[llength $obstructions] routing blockages, none declared at this level" $faults
  } else {
    lassign [split [dict get $target reserved_m7_share] /] numerator denominator
    set share_target [expr {double($numerator) / $denominator}]
    set layer [need [[ord::get_db_tech] findLayer M7] "layer M7"]
    set tracks [need [[need [$block findTrackGrid $layer] "M7 tracks"] getGridX] "M7 tracks"]
    set ::die_width [microns $die_x2]
    set columns [lmap column [via_columns] {dbu $column}]
    set bands {}
    set faults {}
    foreach obstruction $obstructions {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] ne "M7"} {
        lappend faults "a routing blockage on [[$shape getTechLayer] getName]"
        continue
      }
      set band [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lappend bands $band
      if {[$shape yMin] > $die_y1 || [$shape yMax] < $die_y2} {
        lappend faults "band at x [um [$shape xMin]] um does not span the die height"
      }
      foreach column $columns {
        if {$column >= [$shape xMin] && $column <= [$shape xMax]} {
          lappend faults "band at x [um [$shape xMin]] um covers the via column at [um $column] um"
        }
      }
    }
    set covered 0
    foreach track $tracks {
      foreach band $bands {
        if {$track > [lindex $band 0] && $track < [lindex $band 2]} {
          incr covered
          break
        }
      }
    }
    set share [expr {double($covered) / [llength $tracks]}]
    if {$share + 1e-9 < $share_target} {
      lappend faults "the bands cover $covered of [llength $tracks] M7 tracks, under [format %.1f [expr {100 * $share_target}]]%"
    }
    if {$reserved_m7_share + 1e-9 < $share_target} {
      lappend faults "the settings reserve [format %.3f $reserved_m7_share] of M7"
    }
    item "M7 reservation" [expr {![llength $faults] && [llength $bands]}] \
      "[llength $bands] bands over $covered of [llength $tracks] M7 tracks ([format %.1f [expr {100 * $share}]]%), clear of the via columns every [format %.3f $via_column_pitch] um, limit at least [format %.1f [expr {100 * $share_target}]]%" \
      $faults
  }

  # pin sides: the DAC ports east, all others west
  set east_rule [dict get $target east_ports]
  set faults {}
  set pin_y [dict create]
  set edge_pins [dict create]
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set shapes [pin_shapes $bterm]
    if {![llength $shapes]} {
      lappend faults "$name has no shape"
      continue
    }
    set wanted [expr {[regexp $east_rule $name] ? "east" : "west"}]
    set sides [lsort -unique [lmap shape $shapes {edge_of $shape}]]
    if {$sides ne $wanted} {
      lappend faults "$name on the [join $sides /] edge, wanted $wanted"
    }
    set shape [lindex $shapes 0]
    dict set pin_y $name [middle_y [lrange $shape 1 end]]
    dict lappend edge_pins "[edge_of $shape] [lindex $shape 0]" [list [middle_y [lrange $shape 1 end]] $name]
  }
  item "pin sides" [expr {![llength $faults] && [dict size $pin_y]}] \
    "[dict size $pin_y] signal pins, those matching $east_rule on the east edge and all others on the west" $faults

  # pin spacing along each edge and layer, wider within the data bus
  set faults {}
  set closest [dict create]
  foreach {side_layer pins} $edge_pins {
    lassign $side_layer side layer
    if {![dict exists $target pin_spacing_um $side]} {
      continue
    }
    set pins [lsort -integer -index 0 $pins]
    foreach low [lrange $pins 0 end-1] high [lrange $pins 1 end] {
      lassign $low low_y low_name
      lassign $high high_y high_name
      set bus [lindex [split $low_name {[}] 0]
      set limit [dict get $target pin_spacing_um $side]
      if {[dict exists $target bus_spacing_um $bus] && [lindex [split $high_name {[}] 0] eq $bus} {
        set limit [dict get $target bus_spacing_um $bus]
      }
      set distance [expr {$high_y - $low_y}]
      if {$distance < [dbu $limit]} {
        lappend faults "$low_name and $high_name on the $side edge ($layer) [um $distance] um apart, limit $limit um"
      }
      if {![dict exists $closest $side] || $distance < [dict get $closest $side]} {
        dict set closest $side $distance
      }
    }
  }
  set text [lmap {side distance} $closest {string cat "$side [um $distance] um"}]
  set limits [lmap {side limit} [dict get $target pin_spacing_um] {string cat "$side $limit um"}]
  dict for {bus limit} [dict get $target bus_spacing_um] {
    lappend limits "$limit um within $bus"
  }
  item "pin spacing" [expr {![llength $faults] && [dict size $closest]}] \
    "closest pins [join $text {, }], limits [join $limits {, }]" $faults

  # partition: the word bus in bit order from the south, the word clock at mid-height between its halves
  if {[dict exists $target ordered_bus]} {
    set bus [dict get $target ordered_bus]
    set ports [bus_ports $bus]
    set faults {}
    for {set bit 1} {$bit < [llength $ports]} {incr bit} {
      set lower [lindex $ports [expr {$bit - 1}]]
      set upper [lindex $ports $bit]
      if {[dict get $pin_y $upper] <= [dict get $pin_y $lower]} {
        lappend faults "$upper is not above $lower"
      }
    }
    item "pin order" [expr {![llength $faults]}] "[llength $ports] pins of $bus rise from bit 0 upwards" $faults

    set middle [dict get $target middle_pin]
    set tolerance [dict get $target middle_tolerance_um]
    if {![dict exists $pin_y $middle]} {
      error "no pin $middle"
    }
    set clock_y [dict get $pin_y $middle]
    set offset [microns [expr {$clock_y - ($die_y1 + $die_y2) / 2.0}]]
    set below [lindex $ports [expr {[llength $ports] / 2 - 1}]]
    set above [lindex $ports [expr {[llength $ports] / 2}]]
    set faults {}
    if {abs($offset) > $tolerance} {
      lappend faults "$middle [format %+.3f $offset] um from mid-height"
    }
    if {$clock_y <= [dict get $pin_y $below] || $clock_y >= [dict get $pin_y $above]} {
      lappend faults "$middle is not between $below and $above"
    }
    item "middle pin" [expr {![llength $faults]}] \
      "$middle [format %+.3f $offset] um from mid-height, limit $tolerance um, and between $below and $above" $faults
  }

  # top: each DAC port on the track of its partition pin, and driven through a port buffer of its own
  if {[dict exists $target partition_chains]} {
    set aligned_faults {}
    set buffer_faults {}
    set checked 0
    dict for {name y} $pin_y {
      if {![regexp $east_rule $name] || ![regexp {^dac([0-9]+)_(.*)$} $name -> channel pin_name]} {
        continue
      }
      incr checked
      set outer [need [[$block findBTerm $name] getNet] "net at $name"]
      lassign [source_of $outer] driver passed
      if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
        lappend aligned_faults "$name is driven by no partition pin"
        continue
      }
      set partition_pin "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
      if {$partition_pin ne "u_channel$channel/dac_$pin_name"} {
        lappend aligned_faults "$name reaches $partition_pin"
      }
      set target_y [middle_y [box $driver]]
      if {abs($target_y - $y) > 1} {
        lappend aligned_faults "$name at y [um $y] um, its partition pin at [um $target_y] um"
      }

      set buffer [lindex $passed 0]
      if {[llength $passed] != 1 || [[$buffer getMaster] getName] ne $dac_port_buffer} {
        lappend buffer_faults "$name passes [llength $passed] cells, not one $dac_port_buffer"
        continue
      }
      if {[llength [[$driver getNet] getITerms]] != 2 || [llength [$outer getITerms]] != 1 || [llength [$outer getBTerms]] != 1} {
        lappend buffer_faults "$name shares its buffer's nets"
      }
      lassign [box $buffer] x1 y1 x2 y2
      if {$target_y < $y1 || $target_y > $y2} {
        lappend buffer_faults "the buffer of $name stands at y [um $y1] um, off the row of its partition pin at [um $target_y] um"
      }
      if {[$buffer getPlacementStatus] ni {FIRM LOCKED}} {
        lappend buffer_faults "the buffer of $name is [$buffer getPlacementStatus]"
      }
    }
    item "east pins aligned" [expr {![llength $aligned_faults] && $checked}] \
      "$checked DAC ports each on the track of the same pin of its partition" $aligned_faults
    item "port buffers" [expr {![llength $buffer_faults] && $checked}] \
      "$checked DAC ports each driven by a $dac_port_buffer of its own in the row of its partition pin" $buffer_faults
  }

  # macros: counts, names and fixed placement
  set faults {}
  set by_master [dict create]
  set banks [dict create]
  set channels [dict create]
  foreach inst $macros {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    dict lappend by_master $master $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {$master eq "fakeram7_64x256"} {
      if {![regexp $sram_name_rule $name -> sram_set bank] || [dict exists $banks "$sram_set $bank"]} {
        lappend faults "$name does not name a set and bank of its own"
      } else {
        dict set banks "$sram_set $bank" $inst
      }
    } elseif {$master eq "dac_channel"} {
      if {![regexp $partition_name_rule $name -> channel] || [dict exists $channels $channel]} {
        lappend faults "$name does not name a channel of its own"
      } else {
        dict set channels $channel $inst
      }
    }
  }
  set wanted [dict get $target macros]
  dict for {master count} $wanted {
    set found [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
    if {$found != $count} {
      lappend faults "$found of $master, wanted $count"
    }
  }
  dict for {master insts} $by_master {
    if {![dict exists $wanted $master]} {
      lappend faults "[llength $insts] of $master, wanted none"
    }
  }
  set summary [join [lmap {master count} $wanted {string cat "$count $master"}] {, }]
  item macros [expr {![llength $faults]}] \
    [expr {[llength $wanted] ? "$summary, each named by its set and bank or channel, fixed" : "none, as planned"}] $faults

  # SRAMs: set A pins face east, set B pins face west, bank k of both sets in row k
  if {[dict exists $target sram_facing]} {
    set faults {}
    set row_pitch [expr {($die_y2 - $die_y1) / double([dict get $target sram_rows])}]
    dict for {key inst} $banks {
      lassign $key sram_set bank
      lassign [box $inst] x1 y1 x2 y2
      set sum 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lassign [box $iterm] px1 py1 px2 py2
          set sum [expr {$sum + ($px1 + $px2) / 2.0}]
          incr count
        }
      }
      if {!$count} {
        error "no signal pins on [plain [$inst getName]]"
      }
      set mean [expr {($sum / $count - $x1) / double($x2 - $x1)}]
      set side [expr {$mean < 0.25 ? "west" : ($mean > 0.75 ? "east" : "neither side")}]
      set wanted [dict get $target sram_facing $sram_set]
      if {$side ne $wanted} {
        lappend faults "set $sram_set bank $bank ([$inst getOrient]) faces $side, wanted $wanted"
      }
      if {$y1 < $die_y1 + $bank * $row_pitch || $y2 > $die_y1 + ($bank + 1) * $row_pitch} {
        lappend faults "set $sram_set bank $bank is not in row $bank"
      }
      set other [expr {1 - $sram_set}]
      if {[dict exists $banks "$other $bank"] && [lindex [box [dict get $banks "$other $bank"]] 1] != $y1} {
        lappend faults "set $sram_set bank $bank is not level with set $other bank $bank"
      }
    }
    item "macro orientation" [expr {![llength $faults] && [dict size $banks]}] \
      "set A pins face east, set B pins face west, bank k of both sets in row k of [dict get $target sram_rows]" $faults
  }

  # partitions: stacked on the east edge from channel 0 at the south, channels between them
  if {[dict exists $target partition_channel_um]} {
    set limit [dict get $target partition_channel_um]
    set faults {}
    set stack [lsort -integer -index 1 [lmap {channel inst} $channels {list $inst [lindex [box $inst] 1] $channel}]]
    set previous {}
    set widest 0
    foreach entry $stack {
      lassign $entry inst y channel
      set name [plain [$inst getName]]
      lassign [box $inst] x1 y1 x2 y2
      if {$channel != [lsearch -exact $stack $entry]} {
        lappend faults "$name is partition [lsearch -exact $stack $entry] from the south"
      }
      set east_gap [microns [expr {$die_x2 - $x2}]]
      if {$east_gap > $partition_gap + 1e-6} {
        lappend faults "$name [format %.3f $east_gap] um from the east edge, settings $partition_gap um"
      }
      if {$previous ne ""} {
        lassign $previous lower_name lower_box
        set gap [microns [expr {$y1 - [lindex $lower_box 3]}]]
        set widest [expr {max($widest, $gap)}]
        if {$gap < 0 || $gap > $limit} {
          lappend faults "[format %.3f $gap] um between $lower_name and $name"
        }
        if {[lindex $lower_box 0] != $x1} {
          lappend faults "$name is not level with $lower_name in x"
        }
      }
      set previous [list $name [list $x1 $y1 $x2 $y2]]
    }
    if {$partition_channel > $limit} {
      lappend faults "the settings plan channels of $partition_channel um"
    }
    item "partition stack" [expr {![llength $faults] && [llength $stack]}] \
      "[llength $stack] partitions on the east edge, channel 0 at the south, widest channel [format %.3f $widest] um, limit [format %.0f $limit] um" \
      $faults
  }

  # scan chains: count and domains as the settings plan them
  set plan [dict create]
  foreach {clock count} $scan_chains {
    dict incr plan $clock $count
  }
  set labelled [dict create]
  dict for {index chain} $chains {
    dict incr labelled [dict get $chain clock]
  }
  set planned [tcl::mathop::+ {*}[dict values $plan]]
  set wanted [dict get $target chains]
  set faults {}
  if {[dict size $chains] != $wanted} {
    lappend faults "[dict size $chains] chains, wanted $wanted"
  }
  if {$planned != $wanted} {
    lappend faults "the settings plan $planned chains"
  }
  if {[lsort -stride 2 $labelled] ne [lsort -stride 2 $plan]} {
    lappend faults "chains by clock {$labelled}, the settings plan {$plan}"
  }
  item "scan chain count" [expr {![llength $faults]}] \
    "[dict size $chains] chains ([join [lmap {clock count} $plan {string cat "$count on $clock"}] {, }]), at most $wanted" $faults

  # each chain traced through the database
  set limit [expr {min($scan_chain_limit, [dict get $target chain_flops])}]
  set end_faults {}
  set file_faults {}
  set length_faults {}
  set clock_faults {}
  set synchronizer_faults {}
  set on_chain [dict create]
  set longest 0
  if {$scan_chain_limit > [dict get $target chain_flops]} {
    lappend length_faults "the settings allow $scan_chain_limit flops a chain"
  }
  dict for {index chain} $chains {
    set scan_in [dict get $chain scan_in]
    set scan_out [dict get $chain scan_out]
    if {$scan_in ne "scan_in\[$index\]" || $scan_out ne "scan_out\[$index\]"} {
      lappend end_faults "chain $index runs from $scan_in to $scan_out"
    }
    lassign [trace_chain $scan_in $scan_out] flops fault
    if {$fault ne ""} {
      lappend end_faults "chain $index: $fault"
    }
    set names [lmap flop $flops {plain [$flop getName]}]
    set listed [dict get $chain flops]
    if {[llength $names] != [dict get $chain length] || [llength $listed] != [dict get $chain length]} {
      lappend file_faults "chain $index: [llength $names] flops traced, the chain file counts [dict get $chain length] and lists [llength $listed]"
    } elseif {$names ne $listed} {
      for {set position 0} {[lindex $names $position] eq [lindex $listed $position]} {incr position} {}
      lappend file_faults "chain $index: flop [expr {$position + 1}] is [lindex $names $position], the chain file lists [lindex $listed $position]"
    }
    set longest [expr {max($longest, [llength $flops])}]
    if {[llength $flops] > $limit} {
      lappend length_faults "chain $index holds [llength $flops] flops"
    }
    set others {}
    foreach flop $flops {
      set clocks [lmap clock [get_property [get_pins [$flop getName]/CLK] clocks] {get_full_name $clock}]
      if {$clocks ne [list [dict get $chain clock]]} {
        lappend others "[plain [$flop getName]] on {$clocks}"
      }
    }
    if {[llength $others]} {
      lappend clock_faults "chain $index on [dict get $chain clock]: [lindex $others 0] and [expr {[llength $others] - 1}] more of another clock"
    }
    set position 0
    foreach flop $flops name $names {
      if {[regexp $synchronizer_flop $name]} {
        set where [expr {$position == 0 || $position == [llength $flops] - 1 ? "ends on" : "holds"}]
        lappend synchronizer_faults "chain $index $where $name"
      }
      if {[dict exists $on_chain $flop]} {
        lappend end_faults "$name is on chains [dict get $on_chain $flop] and $index"
      }
      dict set on_chain $flop $index
      incr position
    }
  }
  item "scan chain ends" [expr {![llength $end_faults]}] \
    "every chain runs from its scan_in pin through the scan inputs to its scan_out pin" $end_faults
  item "scan chain file" [expr {![llength $file_faults]}] "the chain file lists the flops in the order traced" $file_faults
  item "scan chain length" [expr {![llength $length_faults]}] "longest $longest flops, limit [format %.0f $limit]" $length_faults
  item "scan chain clocks" [expr {![llength $clock_faults]}] "every flop of a chain on the clock that the chain file names" $clock_faults

  # every flop but the synchronizers scans, on exactly one chain
  set synchronizers 0
  set faults {}
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [plain [$inst getName]]
    if {[is_scan_flop $inst]} {
      if {![dict exists $on_chain $inst]} {
        lappend faults "$name is on no chain"
      }
    } elseif {[regexp $synchronizer_flop $name]} {
      incr synchronizers
    } else {
      lappend faults "$name is neither a scan flop nor a synchronizer"
    }
  }
  item "scan synchronizers" [expr {![llength $synchronizer_faults]}] \
    "no chain holds or ends on one of the $synchronizers synchronizer flops" $synchronizer_faults
  item "scan coverage" [expr {![llength $faults] && [dict size $on_chain]}] \
    "[dict size $on_chain] scan flops on the chains, every other flop a synchronizer" $faults

  # top: the partitions' chains pass on pin pairs of their own, from the first index after the top's
  if {[dict exists $target partition_chains]} {
    set own [dict size $chains]
    set pairs [dict create]
    set faults {}
    foreach port [bus_ports scan_in] {
      regexp {\[([0-9]+)\]$} $port -> index
      if {$index < $own} {
        continue
      }
      set reached {}
      foreach net [buffered [need [[$block findBTerm $port] getNet] "net at $port"]] {
        foreach iterm [$net getITerms] {
          if {[[[$iterm getInst] getMaster] getName] eq "dac_channel" && [string match scan_in* [[$iterm getMTerm] getName]]} {
            lappend reached $iterm
          }
        }
      }
      if {[llength $reached] != 1} {
        lappend faults "$port reaches [llength $reached] partition scan inputs"
        continue
      }
      set iterm [lindex $reached 0]
      regexp {\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> chain
      dict set pairs "[plain [[$iterm getInst] getName]] $chain" in $index
    }
    foreach port [bus_ports scan_out] {
      regexp {\[([0-9]+)\]$} $port -> index
      if {$index < $own} {
        continue
      }
      set driver [lindex [source_of [need [[$block findBTerm $port] getNet] "net at $port"]] 0]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "dac_channel"
          || ![regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> chain]} {
        lappend faults "$port is driven by no partition scan output"
        continue
      }
      dict set pairs "[plain [[$driver getInst] getName]] $chain" out $index
    }
    set complete 0
    dict for {key ends} $pairs {
      if {[dict exists $ends in] && [dict exists $ends out] && [dict get $ends in] == [dict get $ends out]} {
        incr complete
      } else {
        lappend faults "[lindex $key 0] chain [lindex $key 1] passes on [join [lmap {side index} $ends {string cat "scan_$side\[$index\]"}] { and }]"
      }
    }
    set wanted [dict get $target partition_chains]
    if {$complete != $wanted} {
      lappend faults "$complete partition chains on a pin pair, wanted $wanted"
    }
    item "partition scan pins" [expr {![llength $faults]}] \
      "$complete partition chains, each on the scan_in and scan_out pins of one index from $own up" $faults
  }

  # routing layers of the settings, the signal pins and the supply
  set top_layer [dict get $target top_layer]
  set supply_top_layer [dict get $target supply_top_layer]
  lassign [layer_range signal_layers $signal_layers] signal_low signal_high
  lassign [layer_range clock_layers $clock_layers] clock_low clock_high
  set faults {}
  if {$signal_high ne $top_layer} {
    lappend faults "signal layers $signal_layers, top wanted $top_layer"
  }
  if {[rank $clock_high] > [rank $signal_high] || [rank $clock_low] < [rank $signal_low]} {
    lappend faults "clock layers $clock_layers outside the signal layers"
  }
  if {[rank $pin_layer] > [rank $top_layer]} {
    lappend faults "pin layer $pin_layer above $top_layer"
  }
  foreach bterm [signal_bterms] {
    foreach shape [pin_shapes $bterm] {
      if {[rank [lindex $shape 0]] > [rank $top_layer]} {
        lappend faults "pin [$bterm getName] on [lindex $shape 0]"
      }
    }
  }
  set supply_layers [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          dict set supply_layers [[$via getTopLayer] getName] 1
        } else {
          dict set supply_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  foreach layer [lsort -unique [concat [dict keys $supply_layers] $supply_pin_layers]] {
    if {[rank $layer] > [rank $supply_top_layer]} {
      lappend faults "supply shapes on $layer"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set layers [lsort -unique [lmap shape [pin_shapes $bterm] {lindex $shape 0}]]
    foreach layer $layers {
      if {$layer ni $supply_pin_layers} {
        lappend faults "supply pin [$bterm getName] on $layer, settings $supply_pin_layers"
      }
    }
    if {![llength $layers]} {
      lappend faults "supply pin [$bterm getName] has no shape"
    }
  }
  item "routing layers" [expr {![llength $faults]}] \
    "signal $signal_layers, clock $clock_layers, pins on $pin_layer, supply pins on $supply_pin_layers; top layer $top_layer, $supply_top_layer for the supply" \
    $faults

  # every item of the level reported once
  set reported [dict keys $results]
  if {[llength $results] != 2 * [llength $reported] || [lsort $reported] ne [lsort [dict get $target items]]} {
    error "items reported {$reported}, the level's items {[dict get $target items]}"
  }
} message]} {
  puts "ERROR  input: $message"
  exit 2
}

set failed [llength [lsearch -all [dict values $results] 0]]
puts "floorplan of $level: [expr {[dict size $results] - $failed}] items passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
