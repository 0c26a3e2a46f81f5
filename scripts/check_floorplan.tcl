# targets by level, and the items each level is checked on
set targets {
  dac_channel {
    items {
      utilization "planned utilization" keep-outs "routing blockages" "pin sides" "pin spacing" "pin order"
      "middle pin" macros "scan chain count" "scan chain ends" "scan chain file" "scan chain length"
      "scan chain clocks" "scan synchronizers" "scan coverage" "routing layers"
    }
    utilization_pct     56.0
    east_ports          {^(dac_data\[[0-9]+\]|dac_clk)$}
    pin_spacing_um      {west 0.096 east 0.096}
    bus_spacing_um      {row_data 0.192}
    ordered_bus         dac_data
    middle_pin          dac_clk
    middle_tolerance_um 0.5
    macros              {}
    chains              8
    chain_flops         1000
    top_layer           M5
    supply_top_layer    M5
  }
  dac_serializer {
    items {
      keep-outs "M7 reservation" "pin sides" "pin spacing" "east pins aligned" "port buffers" macros
      "macro orientation" "partition stack" "scan chain count" "scan chain ends" "scan chain file"
      "scan chain length" "scan chain clocks" "scan synchronizers" "scan coverage" "partition scan pins"
      "routing layers"
    }
    reserved_m7_share    1/3
    east_ports           {^(dac[0-3]_data\[[0-9]+\]|dac[0-3]_clk)$}
    pin_spacing_um       {west 0.192 east 0.096}
    bus_spacing_um       {in_data 0.192}
    macros               {fakeram7_64x256 16 dac_channel 4}
    sram_facing          {0 east 1 west}
    sram_rows            8
    partition_channel_um 12.0
    chains               8
    chain_flops          1000
    partition_chains     32
    top_layer            M7
    supply_top_layer     M9
  }
}

# reset synchronizer flops keep their RTL names and are never scan flops
set synchronizer_flop {(^|\.)stage[12]_n(\$|\[|$)}

set results {}

proc verdict {name text faults {found 1}} {
  set passed [expr {$found && ![llength $faults]}]
  lappend ::results $name $passed
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $name: $text"
  foreach fault [lrange $faults 0 9] {
    puts "        $fault"
  }
  if {[llength $faults] > 10} {
    puts "        and [expr {[llength $faults] - 10}] more"
  }
}

# a query that finds nothing stops the check
proc need {value what} {
  if {$value eq "" || $value eq "NULL"} { error "no $what" }
  return $value
}

proc plain {name} { string map {\\ {}} $name }
proc um {value} { format %.3f [microns $value] }
proc rect {shape} { list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] }
proc box {object} { rect [$object getBBox] }
proc middle_y {box} { expr {([lindex $box 1] + [lindex $box 3]) / 2} }
proc placed {inst} { expr {[$inst getPlacementStatus] ni {NONE UNPLACED}} }
proc is_supply {term} { expr {[$term getSigType] in {POWER GROUND}} }
proc is_scan_flop {inst} { expr {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm SI] ne "NULL"} }
proc iterms_of {nets} { concat {*}[lmap net $nets {$net getITerms}] }

proc is_synchronizer {inst} {
  set name [plain [$inst getName]]
  expr {[[$inst getMaster] isSequential] && ![is_scan_flop $inst] && [regexp $::synchronizer_flop $name]}
}

proc overlaps {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc rank {layer} {
  set tech_layer [need [[ord::get_db_tech] findLayer $layer] "layer $layer"]
  if {[$tech_layer getType] ne "ROUTING"} { error "$layer is no routing layer" }
  return [$tech_layer getRoutingLevel]
}

# signal or supply ports
proc ports {kind} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {[is_supply $bterm] != ($kind eq "supply")} continue
    set bterm
  }
}

# pin shapes of a port as {layer x1 y1 x2 y2}
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [list [[$shape getTechLayer] getName] {*}[rect $shape]]
    }
  }
  return $shapes
}

proc edge_of {shape} {
  lassign $::die x1 y1 x2 y2
  lassign $shape - sx1 sy1 sx2 sy2
  set edges {}
  if {$sx1 <= $x1} { lappend edges west }
  if {$sx2 >= $x2} { lappend edges east }
  if {$sy1 <= $y1} { lappend edges south }
  if {$sy2 >= $y2} { lappend edges north }
  return [expr {[llength $edges] == 1 ? $edges : ([llength $edges] ? "corner" : "inside")}]
}

# a buffer or an inverter as {input output inverting}, any other cell as {}
set single_stages [dict create]

proc single_stage {master} {
  set name [$master getName]
  if {![dict exists $::single_stages $name]} {
    set pins [dict create INPUT {} OUTPUT {}]
    foreach mterm [$master getMTerms] {
      if {![is_supply $mterm]} { dict lappend pins [$mterm getIoType] [$mterm getName] }
    }
    set stage [concat [dict get $pins INPUT] [dict get $pins OUTPUT]]
    if {[$master isBlock] || [llength [dict get $pins INPUT]] != 1 || [llength $stage] != 2} {
      set stage {}
    } else {
      lassign $stage input output
      set model [need [lindex [get_lib_pins -quiet */$name/$output] 0] "timing model of $name/$output"]
      set function [string map {( {} ) {} " " {}} [get_property $model function]]
      if {$function ni [list $input !$input]} { error "$name/$output is neither a buffer nor an inverter: $function" }
      lappend stage [expr {$function eq "!$input"}]
    }
    dict set ::single_stages $name $stage
  }
  return [dict get $::single_stages $name]
}

# nets reached from a net through buffers and inverters, such as repair inserts, each with
# 1 where it carries the complement of the first net
proc buffered {net} {
  set reached [dict create $net 0]
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set following {}
    foreach iterm [iterms_of $frontier] {
      lassign [single_stage [[$iterm getInst] getMaster]] input output inverting
      if {$input eq "" || [[$iterm getMTerm] getName] ne $input} continue
      set next [[[$iterm getInst] findITerm $output] getNet]
      if {$next ne "NULL" && ![dict exists $reached $next]} {
        dict set reached $next [expr {[dict get $reached [$iterm getNet]] ^ $inverting}]
        lappend following $next
      }
    }
    set frontier $following
  }
  return $reached
}

# the pin that drives a net, back through buffers and inverters, as {driver cells_passed}
proc source_of {net} {
  set cells {}
  while {[llength $cells] < 64} {
    set drivers [lmap iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
      set iterm
    }]
    if {[llength $drivers] != 1} break
    set inst [[lindex $drivers 0] getInst]
    set input [lindex [single_stage [$inst getMaster]] 0]
    if {$input eq ""} {
      return [list [lindex $drivers 0] $cells]
    }
    lappend cells $inst
    if {[set net [[$inst findITerm $input] getNet]] eq "NULL"} break
  }
  return [list "" $cells]
}

# a chain from its scan_in port through the scan inputs to its scan_out port, as {flops fault inverted},
# where inverted holds 1 for each flop whose QN carries the complement of the bit at scan_in
proc trace_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [need [[need [$block findBTerm $scan_in] "port $scan_in"] getNet] "net at $scan_in"]
  set end [need [[need [$block findBTerm $scan_out] "port $scan_out"] getNet] "net at $scan_out"]
  set flops {}
  set inverted {}
  set polarity 0
  while {1} {
    set nets [buffered $net]
    set loads {}
    foreach iterm [iterms_of [dict keys $nets]] {
      if {[[$iterm getMTerm] getName] ne "SI"} continue
      lappend loads [$iterm getInst]
      set load_polarity [expr {$polarity ^ [dict get $nets [$iterm getNet]]}]
    }
    if {[llength $loads] > 1} {
      set after [expr {[llength $flops] ? [plain [[lindex $flops end] getName]] : $scan_in}]
      return [list $flops "[llength $loads] scan inputs after $after" $inverted]
    }
    if {![llength $loads]} {
      return [list $flops [expr {[dict exists $nets $end] ? "" : "the last flop does not reach $scan_out"}] $inverted]
    }
    set flop [lindex $loads 0]
    if {$flop in $flops} {
      return [list $flops "a loop at [plain [$flop getName]]" $inverted]
    }
    lappend flops $flop
    set polarity [expr {!$load_polarity}]
    lappend inverted $polarity
    if {[set net [[$flop findITerm QN] getNet]] eq "NULL"} {
      return [list $flops "[plain [$flop getName]] drives no net" $inverted]
    }
  }
}

# a header line per chain, then a line per flop in chain order. Any other line, or a chain
# listed twice, stops the check.
proc read_chain_file {path} {
  set channel [open $path r]
  set chains {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    lassign $words index position flop polarity
    if {![llength $words] || $index eq "#"} {
      continue
    } elseif {$index eq "chain" && [llength $words] == 6
              && [string is digit $position] && [string is digit [lindex $words 5]]} {
      lassign $words - index scan_in scan_out clock length
      if {[dict exists $chains $index]} { error "$path:$number: chain $index listed twice" }
      dict set chains $index [dict create scan_in $scan_in scan_out $scan_out clock $clock length $length \
        flops {} inverted {}]
    } elseif {[llength $words] != 4 || ![string is digit $index] || ![string is digit $position] || $polarity ni {0 1}} {
      error "$path:$number: cannot read '$line'"
    } elseif {![dict exists $chains $index] || $position != [llength [dict get $chains $index flops]] + 1} {
      error "$path:$number: flop out of order"
    } else {
      dict with chains $index {
        lappend flops $flop
        lappend inverted $polarity
      }
    }
  }
  close $channel
  if {![dict size $chains]} { error "$path: no chains" }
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
  if {![dict exists $targets $level]} { error "no targets for level $level" }
  set target [dict get $targets $level]
  set items [dict get $target items]

  read_timing_views
  if {[catch {read_db $::env(FLOORPLAN_DB)} message]} { error "cannot read $::env(FLOORPLAN_DB): $message" }
  read_sdc $::env(SDC)
  set block [need [ord::get_db_block] "block in $::env(FLOORPLAN_DB)"]
  if {[$block getName] ne $level} { error "$::env(FLOORPLAN_DB) holds [$block getName], not $level" }
  set chains [read_chain_file $::env(FLOORPLAN_CHAINS)]
  set die [rect [$block getDieArea]]
  lassign $die die_x1 die_y1 die_x2 die_y2
  set rows [need [lmap row [$block getRows] {box $row}] "core rows"]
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

  # utilization, placed and planned
  if {"utilization" in $items} {
    set limit [dict get $target utilization_pct]
    set cell_area 0.0
    set faults {}
    foreach inst $cells {
      set master [$inst getMaster]
      if {![string match CORE* [$master getType]]} continue
      if {![placed $inst]} {
        lappend faults "unplaced: [plain [$inst getName]]"
      } else {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
    set core_area 0.0
    foreach row $rows {
      lassign $row x1 y1 x2 y2
      set core_area [expr {$core_area + [microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
    }
    set share [expr {100.0 * $cell_area / $core_area}]
    verdict utilization "[format %.1f $share]% = [format %.1f $cell_area] um2 of placed cells and taps /\
      [format %.1f $core_area] um2 of core rows, limit [format %.0f $limit]%" $faults [expr {$share <= $limit}]

    set planned [expr {100.0 * $target_utilization}]
    verdict "planned utilization" "the settings size the outline for [format %.0f $planned]%, limit [format %.0f $limit]%" \
      {} [expr {$planned <= $limit + 1e-6}]
  }

  # nothing in the keep-outs
  set halo_x [dbu $macro_row_halo_x]
  set halo_y [dbu $macro_row_halo_y]
  set zones {}
  foreach inst $macros {
    lassign [box $inst] x1 y1 x2 y2
    lappend zones "halo of [plain [$inst getName]]" \
      [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
  }
  set placement_blockages [$block getBlockages]
  foreach blockage $placement_blockages { lappend zones "placement blockage" [box $blockage] }
  set cell_boxes [lmap inst $cells { if {![placed $inst]} continue; list [plain [$inst getName]] [box $inst] }]
  set faults {}
  foreach {label zone} $zones {
    if {1 in [lmap row $rows {overlaps $row $zone}]} { lappend faults "a row enters the $label" }
    set inside [lmap entry $cell_boxes { if {![overlaps [lindex $entry 1] $zone]} continue; lindex $entry 0 }]
    if {[llength $inside]} { lappend faults "[llength $inside] cells in the $label, [lindex $inside 0] first" }
  }
  verdict keep-outs "[llength $macros] macros with row halos of [format %.3f $macro_row_halo_x] by\
    [format %.3f $macro_row_halo_y] um, [llength $placement_blockages] placement blockages,\
    and no row or cell inside either" $faults

  # no routing blockages in the partition
  if {"routing blockages" in $items} {
    set faults [lmap obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      string cat "[[$shape getTechLayer] getName] blockage at x [um [$shape xMin]] um"
    }]
    verdict "routing blockages" "[llength $faults] routing blockages, none declared at this level" $faults
  }

  # M7 bands between the via columns
  if {"M7 reservation" in $items} {
    lassign [split [dict get $target reserved_m7_share] /] numerator denominator
    set share_target [expr {double($numerator) / $denominator}]
    set percent [format %.1f [expr {100 * $share_target}]]
    set layer [need [[ord::get_db_tech] findLayer M7] "layer M7"]
    set tracks [need [[need [$block findTrackGrid $layer] "M7 tracks"] getGridX] "M7 tracks"]
    # via_columns reads the die width that the outline step leaves behind
    set ::die_width [microns $die_x2]
    set columns [lmap column [via_columns] {dbu $column}]
    set bands {}
    set faults {}
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      set name [[$shape getTechLayer] getName]
      lassign [rect $shape] x1 y1 x2 y2
      if {$name ne "M7"} {
        lappend faults "a routing blockage on $name"
        continue
      }
      lappend bands $x1 $x2
      if {$y1 > $die_y1 || $y2 < $die_y2} { lappend faults "band at x [um $x1] um does not span the die height" }
      foreach column $columns {
        if {$column < $x1 || $column > $x2} continue
        lappend faults "band at x [um $x1] um covers the via column at [um $column] um"
      }
    }
    set covered 0
    foreach track $tracks {
      foreach {low high} $bands {
        if {$track > $low && $track < $high} {
          incr covered
          break
        }
      }
    }
    set share [expr {double($covered) / [llength $tracks]}]
    if {$share + 1e-9 < $share_target} {
      lappend faults "the bands cover $covered of [llength $tracks] M7 tracks, under $percent%"
    }
    if {$reserved_m7_share + 1e-9 < $share_target} {
      lappend faults "the settings reserve [format %.3f $reserved_m7_share] of M7"
    }
    verdict "M7 reservation" "[expr {[llength $bands] / 2}] bands over $covered of [llength $tracks] M7 tracks\
      ([format %.1f [expr {100 * $share}]]%), clear of the via columns every [format %.3f $via_column_pitch] um,\
      limit at least $percent%" $faults [llength $bands]
  }

  # DAC ports east, all others west
  set east_rule [dict get $target east_ports]
  set pin_y [dict create]
  set edge_pins [dict create]
  set faults {}
  foreach bterm [ports signal] {
    set name [$bterm getName]
    set shapes [pin_shapes $bterm]
    if {![llength $shapes]} {
      lappend faults "$name has no shape"
      continue
    }
    set wanted [expr {[regexp $east_rule $name] ? "east" : "west"}]
    set sides [lsort -unique [lmap shape $shapes {edge_of $shape}]]
    if {$sides ne $wanted} { lappend faults "$name on the [join $sides /] edge, wanted $wanted" }
    set shape [lindex $shapes 0]
    dict set pin_y $name [middle_y [lrange $shape 1 end]]
    dict lappend edge_pins "[edge_of $shape] [lindex $shape 0]" [list [dict get $pin_y $name] $name]
  }
  verdict "pin sides" "[dict size $pin_y] signal pins, those matching $east_rule on the east edge\
    and all others on the west" $faults [dict size $pin_y]

  # pin spacing by edge and layer
  set spacing [dict get $target pin_spacing_um]
  set bus_spacing [dict get $target bus_spacing_um]
  set closest [dict create]
  set faults {}
  foreach {side_layer pins} $edge_pins {
    lassign $side_layer side layer
    if {![dict exists $spacing $side]} continue
    set pins [lsort -integer -index 0 $pins]
    foreach low [lrange $pins 0 end-1] high [lrange $pins 1 end] {
      lassign $low low_y low_name
      lassign $high high_y high_name
      set bus [lindex [split $low_name {[}] 0]
      set limit [dict get $spacing $side]
      if {[dict exists $bus_spacing $bus] && [lindex [split $high_name {[}] 0] eq $bus} {
        set limit [dict get $bus_spacing $bus]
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
  set limits [concat [lmap {side limit} $spacing {string cat "$side $limit um"}] \
    [lmap {bus limit} $bus_spacing {string cat "$limit um within $bus"}]]
  verdict "pin spacing" "closest pins [join $text {, }], limits [join $limits {, }]" $faults [dict size $closest]

  # word bus in bit order, word clock at mid-height
  if {"pin order" in $items} {
    set bus [dict get $target ordered_bus]
    set word [bus_ports $bus]
    set faults [lmap lower [lrange $word 0 end-1] upper [lrange $word 1 end] {
      if {[dict get $pin_y $upper] > [dict get $pin_y $lower]} continue
      string cat "$upper is not above $lower"
    }]
    verdict "pin order" "[llength $word] pins of $bus rise from bit 0 upwards" $faults

    set middle [dict get $target middle_pin]
    set tolerance [dict get $target middle_tolerance_um]
    if {![dict exists $pin_y $middle]} { error "no pin $middle" }
    set clock_y [dict get $pin_y $middle]
    set offset [microns [expr {$clock_y - ($die_y1 + $die_y2) / 2.0}]]
    set below [lindex $word [expr {[llength $word] / 2 - 1}]]
    set above [lindex $word [expr {[llength $word] / 2}]]
    set faults {}
    if {abs($offset) > $tolerance} { lappend faults "$middle [format %+.3f $offset] um from mid-height" }
    if {$clock_y <= [dict get $pin_y $below] || $clock_y >= [dict get $pin_y $above]} {
      lappend faults "$middle is not between $below and $above"
    }
    verdict "middle pin" "$middle [format %+.3f $offset] um from mid-height, limit $tolerance um,\
      and between $below and $above" $faults
  }

  # DAC ports on their partition pins
  if {"east pins aligned" in $items} {
    set aligned_faults {}
    set buffer_faults {}
    set checked 0
    dict for {name y} $pin_y {
      if {![regexp $east_rule $name] || ![regexp {^dac([0-9]+)_(.*)$} $name -> channel pin_name]} continue
      incr checked
      set outer [need [[$block findBTerm $name] getNet] "net at $name"]
      lassign [source_of $outer] driver passed
      if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
        lappend aligned_faults "$name is driven by no partition pin"
        continue
      }
      set partition_pin "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
      set partition_y [middle_y [box $driver]]
      if {$partition_pin ne "u_channel$channel/dac_$pin_name"} { lappend aligned_faults "$name reaches $partition_pin" }
      if {abs($partition_y - $y) > 1} {
        lappend aligned_faults "$name at y [um $y] um, its partition pin at [um $partition_y] um"
      }

      set buffer [lindex $passed 0]
      if {[llength $passed] != 1 || [[$buffer getMaster] getName] ne $dac_port_buffer} {
        lappend buffer_faults "$name passes [llength $passed] cells, not one $dac_port_buffer"
        continue
      }
      set inner [$driver getNet]
      if {[llength [$inner getITerms]] != 2 || [llength [$outer getITerms]] != 1 || [llength [$outer getBTerms]] != 1} {
        lappend buffer_faults "$name shares its buffer's nets"
      }
      lassign [box $buffer] x1 y1 x2 y2
      if {$partition_y < $y1 || $partition_y > $y2} {
        lappend buffer_faults "the buffer of $name stands at y [um $y1] um,\
          off the row of its partition pin at [um $partition_y] um"
      }
      if {[$buffer getPlacementStatus] ni {FIRM LOCKED}} {
        lappend buffer_faults "the buffer of $name is [$buffer getPlacementStatus]"
      }
    }
    verdict "east pins aligned" "$checked DAC ports each on the track of the same pin of its partition" \
      $aligned_faults $checked
    verdict "port buffers" "$checked DAC ports each driven by a $dac_port_buffer of its own in the row of its partition pin" \
      $buffer_faults $checked
  }

  # macro counts, names and placement status
  set wanted [dict get $target macros]
  set by_master [dict create]
  set banks [dict create]
  set channels [dict create]
  set faults {}
  foreach inst $macros {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    dict lappend by_master $master $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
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
  dict for {master count} $wanted {
    set found [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
    if {$found != $count} { lappend faults "$found of $master, wanted $count" }
  }
  dict for {master insts} $by_master {
    if {![dict exists $wanted $master]} { lappend faults "[llength $insts] of $master, wanted none" }
  }
  set summary [join [lmap {master count} $wanted {string cat "$count $master"}] {, }]
  verdict macros [expr {[llength $wanted] ? "$summary, each named by its set and bank or channel, fixed" : "none, as planned"}] \
    $faults

  # SRAM pin sides and rows
  if {"macro orientation" in $items} {
    set sram_rows [dict get $target sram_rows]
    set row_pitch [expr {($die_y2 - $die_y1) / double($sram_rows)}]
    set faults {}
    dict for {key inst} $banks {
      lassign $key sram_set bank
      lassign [box $inst] x1 y1 x2 y2
      set pin_x [lmap iterm [$inst getITerms] {
        if {[is_supply [$iterm getMTerm]]} continue
        lassign [box $iterm] px1 - px2
        expr {($px1 + $px2) / 2.0}
      }]
      need $pin_x "signal pins on [plain [$inst getName]]"
      set mean [expr {([tcl::mathop::+ 0.0 {*}$pin_x] / [llength $pin_x] - $x1) / double($x2 - $x1)}]
      set side [expr {$mean < 0.25 ? "west" : ($mean > 0.75 ? "east" : "neither side")}]
      set facing [dict get $target sram_facing $sram_set]
      set other [expr {1 - $sram_set}]
      if {$side ne $facing} { lappend faults "set $sram_set bank $bank ([$inst getOrient]) faces $side, wanted $facing" }
      if {$y1 < $die_y1 + $bank * $row_pitch || $y2 > $die_y1 + ($bank + 1) * $row_pitch} {
        lappend faults "set $sram_set bank $bank is not in row $bank"
      }
      if {[dict exists $banks "$other $bank"] && [lindex [box [dict get $banks "$other $bank"]] 1] != $y1} {
        lappend faults "set $sram_set bank $bank is not level with set $other bank $bank"
      }
    }
    verdict "macro orientation" "set A pins face east, set B pins face west, bank k of both sets in row k of $sram_rows" \
      $faults [dict size $banks]
  }

  # partition stack
  if {"partition stack" in $items} {
    set limit [dict get $target partition_channel_um]
    set stack [lsort -integer -index 1 [lmap {channel inst} $channels {list $inst [lindex [box $inst] 1] $channel}]]
    set position 0
    set previous {}
    set widest 0
    set faults {}
    foreach entry $stack {
      lassign $entry inst - channel
      set name [plain [$inst getName]]
      lassign [box $inst] x1 y1 x2 y2
      set east_gap [microns [expr {$die_x2 - $x2}]]
      if {$channel != $position} { lappend faults "$name is partition $position from the south" }
      if {$east_gap > $partition_gap + 1e-6} {
        lappend faults "$name [format %.3f $east_gap] um from the east edge, settings $partition_gap um"
      }
      if {$previous ne ""} {
        lassign $previous lower_name lower_x1 lower_y2
        set gap [microns [expr {$y1 - $lower_y2}]]
        set widest [expr {max($widest, $gap)}]
        if {$gap < 0 || $gap > $limit} { lappend faults "[format %.3f $gap] um between $lower_name and $name" }
        if {$lower_x1 != $x1} { lappend faults "$name is not level with $lower_name in x" }
      }
      set previous [list $name $x1 $y2]
      incr position
    }
    if {$partition_channel > $limit} { lappend faults "the settings plan channels of $partition_channel um" }
    verdict "partition stack" "[llength $stack] partitions on the east edge, channel 0 at the south, widest channel\
      [format %.3f $widest] um, limit [format %.0f $limit] um" $faults [llength $stack]
  }

  # chains traced in the database
  set traced [dict map {index chain} $chains {
    lassign [trace_chain [dict get $chain scan_in] [dict get $chain scan_out]] flops fault inverted
    dict create flops $flops names [lmap flop $flops {plain [$flop getName]}] fault $fault inverted $inverted
  }]

  # chain count by clock
  set wanted [dict get $target chains]
  set plan [dict create]
  foreach {clock count} $scan_chains { dict incr plan $clock $count }
  set labelled [dict create]
  dict for {index chain} $chains { dict incr labelled [dict get $chain clock] }
  set planned [tcl::mathop::+ {*}[dict values $plan]]
  set faults {}
  if {[dict size $chains] != $wanted} { lappend faults "[dict size $chains] chains, wanted $wanted" }
  if {$planned != $wanted} { lappend faults "the settings plan $planned chains" }
  if {[lsort -stride 2 $labelled] ne [lsort -stride 2 $plan]} {
    lappend faults "chains by clock {$labelled}, the settings plan {$plan}"
  }
  set lengths [lmap {index chain} $traced {llength [dict get $chain flops]}]
  set found_text [join [lmap {clock count} $labelled {string cat "$count on $clock"}] {, }]
  set plan_text [join [lmap {clock count} $plan {string cat "$count on $clock"}] {, }]
  verdict "scan chain count" "[dict size $chains] chains traced ($found_text) of [tcl::mathfunc::min {*}$lengths]\
    to [tcl::mathfunc::max {*}$lengths] flops, limit exactly $wanted chains and the settings' plan of $plan_text" $faults

  # chain ends
  set on_chain [dict create]
  set faults {}
  dict for {index chain} $chains {
    set scan_in [dict get $chain scan_in]
    set scan_out [dict get $chain scan_out]
    if {$scan_in ne "scan_in\[$index\]" || $scan_out ne "scan_out\[$index\]"} {
      lappend faults "chain $index runs from $scan_in to $scan_out"
    }
    if {[dict get $traced $index fault] ne ""} { lappend faults "chain $index: [dict get $traced $index fault]" }
    foreach flop [dict get $traced $index flops] {
      if {[dict exists $on_chain $flop]} {
        lappend faults "[plain [$flop getName]] is on chains [dict get $on_chain $flop] and $index"
      }
      dict set on_chain $flop $index
    }
  }
  verdict "scan chain ends" "every chain runs from its scan_in pin through the scan inputs to its scan_out pin" $faults

  # chain file order
  set faults {}
  dict for {index chain} $chains {
    set names [dict get $traced $index names]
    set listed [dict get $chain flops]
    set length [dict get $chain length]
    if {[llength $names] != $length || [llength $listed] != $length} {
      lappend faults "chain $index: [llength $names] flops traced, the chain file counts $length and lists [llength $listed]"
    } elseif {$names ne $listed} {
      for {set position 0} {[lindex $names $position] eq [lindex $listed $position]} {incr position} {}
      lappend faults "chain $index: flop [expr {$position + 1}] is [lindex $names $position],\
        the chain file lists [lindex $listed $position]"
    } elseif {[set polarity [dict get $traced $index inverted]] ne [dict get $chain inverted]} {
      set position [lsearch -exact [lmap traced_value $polarity listed_value [dict get $chain inverted] {
        expr {$traced_value != $listed_value}
      }] 1]
      lappend faults "chain $index: flop [expr {$position + 1}] [lindex $names $position] holds the\
        [expr {[lindex $polarity $position] ? "complement" : "true value"}] of its scan_in bit,\
        the chain file lists inverted [lindex [dict get $chain inverted] $position]"
    }
  }
  verdict "scan chain file" "the chain file lists the flops in the order traced, each with the polarity traced" $faults

  # chain length
  set limit [expr {min($scan_chain_limit, [dict get $target chain_flops])}]
  set longest 0
  set faults {}
  if {$scan_chain_limit > [dict get $target chain_flops]} {
    lappend faults "the settings allow $scan_chain_limit flops a chain"
  }
  dict for {index chain} $traced {
    set length [llength [dict get $chain flops]]
    set longest [expr {max($longest, $length)}]
    if {$length > $limit} { lappend faults "chain $index holds $length flops" }
  }
  verdict "scan chain length" "longest $longest flops, limit [format %.0f $limit]" $faults

  # chain clocks
  set faults {}
  dict for {index chain} $chains {
    set clock [dict get $chain clock]
    set others [lmap flop [dict get $traced $index flops] {
      set clocks [lmap found [get_property [get_pins [$flop getName]/CLK] clocks] {get_full_name $found}]
      if {$clocks eq [list $clock]} continue
      string cat "[plain [$flop getName]] on {$clocks}"
    }]
    if {[llength $others]} {
      lappend faults "chain $index on $clock: [lindex $others 0] and [expr {[llength $others] - 1}] more of another clock"
    }
  }
  verdict "scan chain clocks" "every flop of a chain on the clock that the chain file names" $faults

  # synchronizers off the chains
  set synchronizers 0
  foreach inst $cells { incr synchronizers [is_synchronizer $inst] }
  set faults {}
  dict for {index chain} $traced {
    set names [dict get $chain names]
    foreach position [lsearch -all -regexp $names $synchronizer_flop] {
      set where [expr {$position == 0 || $position == [llength $names] - 1 ? "ends on" : "holds"}]
      lappend faults "chain $index $where [lindex $names $position]"
    }
  }
  verdict "scan synchronizers" "no chain holds or ends on one of the $synchronizers synchronizer flops" $faults

  # every other flop on a chain; the latches of the clock gates are no scan cells (specification, Scan)
  # nor are the spare flops, whose clock pin is tied low with their other inputs (Spare cells)
  set faults {}
  set gates 0
  set spares 0
  foreach inst $cells {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
      continue
    }
    if {![[$inst getMaster] isSequential] || [is_synchronizer $inst]} continue
    if {[string match spare_* [$inst getName]] && ![dict exists $on_chain $inst]} {
      set clock_net [[$inst findITerm CLK] getNet]
      set drivers [expr {$clock_net == "NULL" ? {} : [lmap iterm [$clock_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        [[$iterm getInst] getMaster] getName
      }]}]
      if {[llength $drivers] == 1 && [string match TIELO* [lindex $drivers 0]]} {
        incr spares
        continue
      }
      lappend faults "[plain [$inst getName]] is a spare flop off the chains whose clock is not tied low"
      continue
    }
    if {![is_scan_flop $inst]} {
      lappend faults "[plain [$inst getName]] is neither a scan flop nor a synchronizer"
    } elseif {![dict exists $on_chain $inst]} {
      lappend faults "[plain [$inst getName]] is on no chain"
    }
  }
  verdict "scan coverage" "[dict size $on_chain] scan flops on the chains, every other flop a synchronizer or one of\
    $spares spare flops with a tied clock, $gates clock gates" \
    $faults [dict size $on_chain]

  # partition chains through the top, on pin pairs above its own chains
  if {"partition scan pins" in $items} {
    set own [dict size $chains]
    set pairs [dict create]
    set faults {}
    foreach port [bus_ports scan_in] {
      regexp {\[([0-9]+)\]$} $port -> index
      if {$index < $own} continue
      set reached [lmap iterm [iterms_of [dict keys [buffered [need [[$block findBTerm $port] getNet] "net at $port"]]]] {
        set pin [[$iterm getMTerm] getName]
        if {[[[$iterm getInst] getMaster] getName] ne "dac_channel" || ![string match scan_in* $pin]} continue
        set iterm
      }]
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
      if {$index < $own} continue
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
        continue
      }
      set pins [lmap {side index} $ends {string cat "scan_$side\[$index\]"}]
      lappend faults "[lindex $key 0] chain [lindex $key 1] passes on [join $pins { and }]"
    }
    set wanted [dict get $target partition_chains]
    if {$complete != $wanted} { lappend faults "$complete partition chains on a pin pair, wanted $wanted" }
    verdict "partition scan pins" "$complete partition chains, each on the scan_in and scan_out pins\
      of one index from $own up" $faults
  }

  # routing and supply layers
  set top_layer [dict get $target top_layer]
  set supply_top_layer [dict get $target supply_top_layer]
  foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    if {![regexp {^M[0-9]+-M[0-9]+$} $value]} { error "setting $name is not a layer range: $value" }
  }
  lassign [split $signal_layers -] signal_low signal_high
  lassign [split $clock_layers -] clock_low clock_high
  set faults {}
  if {$signal_high ne $top_layer} { lappend faults "signal layers $signal_layers, top wanted $top_layer" }
  if {[rank $clock_high] > [rank $signal_high] || [rank $clock_low] < [rank $signal_low]} {
    lappend faults "clock layers $clock_layers outside the signal layers"
  }
  if {[rank $pin_layer] > [rank $top_layer]} { lappend faults "pin layer $pin_layer above $top_layer" }
  foreach bterm [ports signal] {
    foreach shape [pin_shapes $bterm] {
      if {[rank [lindex $shape 0]] > [rank $top_layer]} { lappend faults "pin [$bterm getName] on [lindex $shape 0]" }
    }
  }
  set supply_layers $supply_pin_layers
  set supply_shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach shape [concat {*}[lmap wire [$net getSWires] {$wire getWires}]] {
      incr supply_shapes
      if {![$shape isVia]} {
        lappend supply_layers [[$shape getTechLayer] getName]
      } elseif {[$shape getTechVia] ne "NULL"} {
        lappend supply_layers [[[$shape getTechVia] getTopLayer] getName]
      } else {
        lappend supply_layers [[[$shape getBlockVia] getTopLayer] getName]
      }
    }
  }
  if {!$supply_shapes} { lappend faults "no supply wires" }
  foreach layer [lsort -unique $supply_layers] {
    if {[rank $layer] > [rank $supply_top_layer]} { lappend faults "supply shapes on $layer" }
  }
  if {![llength [ports supply]]} { lappend faults "no supply ports" }
  foreach bterm [ports supply] {
    set layers [lsort -unique [lmap shape [pin_shapes $bterm] {lindex $shape 0}]]
    foreach layer $layers {
      if {$layer in $supply_pin_layers} continue
      lappend faults "supply pin [$bterm getName] on $layer, settings $supply_pin_layers"
    }
    if {![llength $layers]} { lappend faults "supply pin [$bterm getName] has no shape" }
  }
  verdict "routing layers" "signal $signal_layers, clock $clock_layers, pins on $pin_layer, supply pins on\
    $supply_pin_layers; top layer $top_layer, $supply_top_layer for the supply" $faults

  # every item of the level reported once
  set reported [dict keys $results]
  if {[llength $results] != 2 * [llength $reported] || [lsort $reported] ne [lsort $items]} {
    error "items reported {$reported}, the level's items {$items}"
  }
} message]} {
  puts "ERROR  input: $message"
  exit 2
}

set failed [llength [lsearch -all [dict values $results] 0]]
puts "floorplan of $level: [expr {[dict size $results] - $failed}] items passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
