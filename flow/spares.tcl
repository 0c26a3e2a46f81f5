# a level's settings may give its own cluster and regions; these are release 1.2's
if {![info exists spare_masters]} {
  set spare_masters {INVx2 INVx2 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 AOI22x1 OAI21x1 OAI22x1 AO22x1 SDFHx1}
}
set spare_tie TIELOx1
set spare_suffix _ASAP7_75t_L

# cells go into the free sites nearest the anchor, within this reach in x and y; fill and
# decap cells count as free, since the ECO takes them out first and fills again at its end
if {![info exists spare_reach]} {
  set spare_reach 10.0
}

# an instance belongs to a region when its name matches one of the region's patterns and none
# of those that start with !
proc spare_region_match {patterns name} {
  set hit 0
  foreach pattern $patterns {
    if {[string index $pattern 0] == "!"} {
      if {[string match [string range $pattern 1 end] $name]} {
        return 0
      }
    } elseif {[string match $pattern $name]} {
      set hit 1
    }
  }
  return $hit
}

# a cluster at an anchor, every input on the cluster's own tie cell
proc spare_cluster {region x y} {
  set block [ord::get_db_block]
  set reach [expr {round($::spare_reach * [$block getDbUnitsPerMicron])}]

  # taken places near the anchor
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] != "CORE_SPACER" && [$box xMax] > $x - $reach && [$box xMin] < $x + $reach
        && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      lappend taken $box
    }
  }
  foreach blockage [$block getBlockages] {
    lappend taken [$blockage getBBox]
  }

  # free stretches of the rows near the anchor
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y + $reach || [$box yMax] < $y - $reach || [$box xMin] > $x + $reach || [$box xMax] < $x - $reach} {
      continue
    }
    set free [list [expr {max([$box xMin], $x - $reach)}] [expr {min([$box xMax], $x + $reach)}]]
    foreach other $taken {
      if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} {
        continue
      }
      set left {}
      foreach {low high} $free {
        if {[$other xMax] <= $low || [$other xMin] >= $high} {
          lappend left $low $high
          continue
        }
        if {[$other xMin] > $low} {
          lappend left $low [$other xMin]
        }
        if {[$other xMax] < $high} {
          lappend left [$other xMax] $high
        }
      }
      set free $left
    }
    foreach {low high} $free {
      lappend stretches [list $row $low $high]
    }
  }

  # cells by name, then placed widest first
  set cells {}
  set bases {}
  foreach base $::spare_masters {
    set master [[ord::get_db] findMaster $base$::spare_suffix]
    set number [llength [lsearch -all -exact $bases $base]]
    lappend bases $base
    set inst [odb::dbInst_create $block $master spare_${region}_${base}_$number]
    lappend cells [list $inst [$master getWidth]]
  }
  set tie_master [[ord::get_db] findMaster $::spare_tie$::spare_suffix]
  set tie [odb::dbInst_create $block $tie_master spare_${region}_tie]
  lappend cells [list $tie [$tie_master getWidth]]

  set area 0.0
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    lassign $cell inst width
    set best ""
    set index 0
    foreach stretch $stretches {
      lassign $stretch row low high
      set pitch [$row getSpacing]
      set origin [lindex [$row getOrigin] 0]
      set first [expr {$origin + int(ceil(double($low - $origin) / $pitch)) * $pitch}]
      set last [expr {$origin + int(floor(double($high - $width - $origin) / $pitch)) * $pitch}]
      if {$first <= $last} {
        set at [expr {$origin + round(double($x - $width / 2 - $origin) / $pitch) * $pitch}]
        set at [expr {min(max($at, $first), $last)}]
        set box [$row getBBox]
        set distance [expr {abs($at + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best == "" || $distance < [lindex $best 0]} {
          set best [list $distance $index $at]
        }
      }
      incr index
    }
    if {$best == ""} {
      error "no room for [$inst getName] within $::spare_reach um of the $region anchor"
    }
    lassign $best distance index at
    lassign [lindex $stretches $index] row low high
    set stretches [lreplace $stretches $index $index [list $row $low $at] [list $row [expr {$at + $width}] $high]]
    $inst setOrient [$row getOrient]
    $inst setLocation $at [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  }

  set net [odb::dbNet_create $block spare_${region}_tie_net]
  [$tie findITerm L] connect $net
  foreach cell $cells {
    foreach iterm [[lindex $cell 0] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  set_dont_touch [get_cells spare_${region}_*]
  set_dont_touch [get_nets spare_${region}_tie_net]
  return [list [llength $cells] $area]
}

proc insert_spare_cells {level} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # anchors: the centre of each region's instances
  if {[info exists ::spare_regions]} {
    set regions $::spare_regions
  } elseif {$level == "dac_channel"} {
    set regions {gearbox sublane*.u_gearbox.* scaler u_sample_scaler.* word u_word_register.*}
  } else {
    set regions {regfile u_axi_regfile.* input u_input_port.* read u_corner_turn.row_*}
  }
  set sums [dict create]
  foreach {region pattern} $regions {
    dict set sums $region {0 0 0}
  }
  set macros {}
  set sram_east 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    foreach {region pattern} $regions {
      if {[spare_region_match $pattern $name]} {
        lassign [dict get $sums $region] count sum_x sum_y
        dict set sums $region [list [incr count] [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}] [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $box
      if {[[$inst getMaster] getName] == "fakeram7_64x256"} {
        set sram_east [expr {max($sram_east, [$box xMax])}]
      }
    }
  }
  set anchors [dict create]
  foreach {region pattern} $regions {
    lassign [dict get $sums $region] count sum_x sum_y
    if {!$count} {
      error "no instances match $pattern"
    }
    dict set anchors $region [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # top: the read data leaves the SRAMs on their east side, toward the partitions, so the
  # read registers' anchor moves to that edge; a cluster west of each partition
  if {$level == "dac_serializer" && [dict exists $anchors read]} {
    dict set anchors read [list $sram_east [lindex [dict get $anchors read] 1]]
  }
  if {$level == "dac_serializer" && (![info exists ::spare_channel_clusters] || $::spare_channel_clusters)} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] == "dac_channel" && [regexp {([0-9]+)$} [$inst getName] -> channel]} {
        set box [$inst getBBox]
        dict set anchors channel$channel [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }

  # each anchor to the nearest point in a row, clear of macros and blockages
  foreach blockage [$block getBlockages] {
    lappend macros [$blockage getBBox]
  }
  set results {}
  dict for {region point} $anchors {
    lassign $point x y
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
      set row_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
      set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
      if {$best != "" && $distance >= [lindex $best 0]} {
        continue
      }
      set clear 1
      foreach macro $macros {
        if {$row_x > [$macro xMin] && $row_x < [$macro xMax] && $row_y > [$macro yMin] && $row_y < [$macro yMax]} {
          set clear 0
        }
      }
      if {$clear} {
        set best [list $distance $row_x $row_y]
      }
    }
    lassign $best distance x y
    lassign [spare_cluster $region $x $y] count area
    set x [expr {double($x) / $units}]
    set y [expr {double($y) / $units}]
    puts [format "spares: %s anchor %.3f %.3f um cells %d area %.4f um2" $region $x $y $count $area]
    lappend results [list $region $x $y $count $area]
  }
  global_connect
  return $results
}
