# a rail that runs further west of its net's first strap than half the strap pitch is fed from one
# end only, so it gets a stub under the straps out to its west end, tied down to it by copies of the
# strap's lower vias at most half a pitch apart. Signal nets near the new shapes are routed again.
proc reinforce_west_rails {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set bin $units

  # boxes of a via by layer, cuts merged
  set via_boxes [dict create]
  foreach via [concat [$block getVias] [[ord::get_db_tech] getVias]] {
    set merged [dict create]
    foreach box [$via getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $merged [$box getTechLayer]]} {
        lassign [dict get $merged [$box getTechLayer]] x1 y1 x2 y2
        set rect [list [expr {min($x1, [lindex $rect 0])}] [expr {min($y1, [lindex $rect 1])}] \
          [expr {max($x2, [lindex $rect 2])}] [expr {max($y2, [lindex $rect 3])}]]
      }
      dict set merged [$box getTechLayer] $rect
    }
    dict set via_boxes $via $merged
  }

  # signal pins, where the top's wires land
  set pin_boxes [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict lappend pin_boxes [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # straps, rails and via stacks of each supply net, and all supply shapes binned by height
  set grids [dict create]
  set supply_bins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set straps {}
    set rails [dict create]
    set stacks [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] != "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          lassign [$box getViaXY] x y
          dict lappend stacks $x,$y [list $via $x $y [$box getWireShapeType]]
          set rects {}
          dict for {layer rect} [dict get $via_boxes $via] {
            lassign $rect x1 y1 x2 y2
            lappend rects [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
          }
        } else {
          set rect [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set rects [list $rect]
          if {[$box getWireShapeType] == "FOLLOWPIN"} {
            dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] $rect
          } elseif {[$box getWireShapeType] == "STRIPE" && [$box getDY] > [$box getDX]} {
            lappend straps $rect
          } else {
            dict lappend stacks [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}] \
              [list {*}$rect [$box getWireShapeType]]
          }
        }
        foreach rect $rects {
          lassign $rect layer x1 y1 x2 y2
          for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
            dict lappend supply_bins $layer,$row [list $net $x1 $y1 $x2 $y2]
          }
        }
      }
    }
    dict set grids $net [list [lsort -integer -index 1 [lsort -unique $straps]] $rails $stacks]
  }

  set swires [dict create]
  set clearances {}
  set lines {}
  set stub_layers {}
  set stub_length 0
  set tie_count 0
  dict for {net grid} $grids {
    lassign $grid straps rails stacks
    if {[llength $straps] < 2} {
      continue
    }
    lassign [lindex $straps 0] strap_layer strap_min
    set strap_x [expr {($strap_min + [lindex $straps 0 3]) / 2}]
    set reach [expr {([lindex $straps 1 1] - $strap_min) / 2}]

    dict for {y rail_rects} $rails {
      if {![dict exists $stacks $strap_x,$y]} {
        continue
      }

      # the via onto the strap sits on the stub's layer, and the pieces below it tie the stub down
      set top ""
      set pieces {}
      set rail_layer ""
      foreach piece [dict get $stacks $strap_x,$y] {
        if {[llength $piece] == 6} {
          lappend pieces $piece
          continue
        }
        set via [lindex $piece 0]
        if {[$via getTopLayer] == $strap_layer} {
          set top $via
          continue
        }
        lappend pieces $piece
        if {$rail_layer == "" || [[$via getBottomLayer] getRoutingLevel] < [$rail_layer getRoutingLevel]} {
          set rail_layer [$via getBottomLayer]
          set step [[$via getTopLayer] getPitch]
        }
      }
      set rail ""
      foreach rect $rail_rects {
        if {[lindex $rect 0] == $rail_layer} {
          set rail $rect
        }
      }
      if {$top == "" || $rail == "" || $strap_min - [lindex $rail 1] <= $reach} {
        continue
      }
      set stub_layer [$top getBottomLayer]
      if {[$stub_layer getDirection] != [$rail_layer getDirection]} {
        error "eco grid: [$stub_layer getName] under the straps does not run along the rails"
      }

      # pieces as boxes about the stack's centre
      set piece_boxes {}
      foreach piece $pieces {
        if {[llength $piece] == 6} {
          lassign $piece layer x1 y1 x2 y2
          lappend piece_boxes [list $layer [expr {$x1 - $strap_x}] [expr {$y1 - $y}] [expr {$x2 - $strap_x}] [expr {$y2 - $y}]]
        } else {
          dict for {layer rect} [dict get $via_boxes [lindex $piece 0]] {
            lappend piece_boxes [list $layer {*}$rect]
          }
        }
      }
      set extent 0
      set stub_pad 0
      foreach box $piece_boxes {
        set extent [expr {max($extent, -[lindex $box 1], [lindex $box 3])}]
        if {[lindex $box 0] == $stub_layer} {
          set stub_pad [expr {max($stub_pad, -[lindex $box 1])}]
        }
      }
      lassign [dict get $via_boxes $top $stub_layer] x1 y1 x2 y2
      set width [expr {max([$stub_layer getWidth], $y2 - $y1)}]

      # ties on the stack's own grid, the first with all its pieces on the rail
      set west [expr {$strap_x - (($strap_x - [lindex $rail 1] - $extent) / $step) * $step}]
      set segments [expr {int(ceil(double($strap_x - $west) / $reach))}]
      set ties {}
      for {set i 0} {$i < $segments} {incr i} {
        lappend ties [expr {$west + int(round(double($i) * ($strap_x - $west) / $segments / $step)) * $step}]
      }

      # the stub runs a width past the strap's via, because the kit's deck flags a cut whose metal
      # below reaches past it on one side only
      set east [expr {$strap_x + $x2 + $width}]
      set stub [list $stub_layer [expr {$west - $stub_pad}] [expr {$y - $width / 2}] $east [expr {$y + $width / 2}]]
      set shapes [list $stub]
      foreach x $ties {
        foreach box $piece_boxes {
          lassign $box layer x1 y1 x2 y2
          lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
      }

      # inside the core, and a pitch away from signal pins and from the other supply nets
      set clear 1
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$x1 < [$core xMin] || $x2 > [$core xMax] || $y1 < [$core yMin] || $y2 > [$core yMax]} {
          set clear 0
        }
        set gap [expr {[$layer getType] == "ROUTING" ? [$layer getPitch] : [[$layer getLowerLayer] getPitch]}]
        set near {}
        if {[dict exists $pin_boxes $layer]} {
          set near [dict get $pin_boxes $layer]
        }
        for {set row [expr {($y1 - $gap) / $bin}]} {$row <= ($y2 + $gap) / $bin} {incr row} {
          if {[dict exists $supply_bins $layer,$row]} {
            foreach other [dict get $supply_bins $layer,$row] {
              if {[lindex $other 0] != $net} {
                lappend near [lrange $other 1 end]
              }
            }
          }
        }
        foreach rect $near {
          lassign $rect nx1 ny1 nx2 ny2
          if {$nx1 < $x2 + $gap && $x1 - $gap < $nx2 && $ny1 < $y2 + $gap && $y1 - $gap < $ny2} {
            set clear 0
          }
        }
      }
      if {!$clear} {
        puts "eco grid: [$net getName] rail at [format %.3f [expr {double($y) / $units}]] um left alone, its stub would leave the core or meet a pin or the other supply"
        continue
      }

      # the stub and its ties
      if {![dict exists $swires $net]} {
        dict set swires $net [odb::dbSWire_create $net ROUTED]
      }
      set swire [dict get $swires $net]
      lassign $stub layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      foreach x $ties {
        foreach piece $pieces {
          if {[llength $piece] == 6} {
            lassign $piece layer px1 py1 px2 py2 type
            odb::dbSBox_create $swire $layer [expr {$px1 - $strap_x + $x}] $py1 [expr {$px2 - $strap_x + $x}] $py2 $type
          } else {
            lassign $piece via via_x via_y type
            odb::dbSBox_create $swire $via $x $y $type
          }
        }
      }
      lappend stub_layers [$stub_layer getName]
      incr stub_length [expr {$x2 - $x1}]
      incr tie_count [llength $ties]
      lappend lines [format "stub %s %s y %.3f x %.3f to %.3f ties %s" [$net getName] [$stub_layer getName] \
        [expr {double($y) / $units}] [expr {double($x1) / $units}] [expr {double($x2) / $units}] \
        [join [lmap x $ties {format %.3f [expr {double($x) / $units}]}]]]

      # what signal wires must clear, less pads within the rail or the stub
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set covered 0
        foreach outer [list $rail $stub] {
          lassign $outer outer_layer ox1 oy1 ox2 oy2
          if {$shape != $stub && $outer_layer == $layer && $x1 >= $ox1 && $x2 <= $ox2 && $y1 >= $oy1 && $y2 <= $oy2} {
            set covered 1
          }
        }
        if {!$covered} {
          lappend clearances $shape
        }
      }
    }
  }

  # new shapes bloated by a pitch of their layer (of the layer below for a cut), binned by height
  set bins [dict create]
  set region ""
  foreach shape $clearances {
    lassign $shape layer x1 y1 x2 y2
    set gap [expr {[$layer getType] == "ROUTING" ? [$layer getPitch] : [[$layer getLowerLayer] getPitch]}]
    set box [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]]
    for {set row [expr {[lindex $box 1] / $bin}]} {$row <= [lindex $box 3] / $bin} {incr row} {
      dict lappend bins $layer,$row $box
    }
    if {$region == ""} {
      set region $box
    } else {
      set region [list [expr {min([lindex $region 0], [lindex $box 0])}] [expr {min([lindex $region 1], [lindex $box 1])}] \
        [expr {max([lindex $region 2], [lindex $box 2])}] [expr {max([lindex $region 3], [lindex $box 3])}]]
    }
  }

  # signal nets with a wire or via in reach
  set rerouted {}
  if {$region != ""} {
    lassign $region rx1 ry1 rx2 ry2
    set shape_iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
        continue
      }
      set bounds [[$net getWire] getBBox]
      if {[$bounds xMin] > $rx2 || [$bounds xMax] < $rx1 || [$bounds yMin] > $ry2 || [$bounds yMax] < $ry1} {
        continue
      }
      set hit 0
      $shape_iterator begin [$net getWire]
      while {!$hit && [$shape_iterator next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          lassign [$shape getViaXY] x y
          set rects {}
          dict for {layer rect} [dict get $via_boxes $via] {
            lassign $rect x1 y1 x2 y2
            lappend rects [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
          }
        } else {
          set rects [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        foreach rect $rects {
          lassign $rect layer x1 y1 x2 y2
          if {$x1 > $rx2 || $x2 < $rx1 || $y1 > $ry2 || $y2 < $ry1} {
            continue
          }
          for {set row [expr {$y1 / $bin}]} {!$hit && $row <= $y2 / $bin} {incr row} {
            if {![dict exists $bins $layer,$row]} {
              continue
            }
            foreach box [dict get $bins $layer,$row] {
              lassign $box bx1 by1 bx2 by2
              if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
                set hit 1
                break
              }
            }
          }
        }
      }
      if {$hit} {
        touch $net
        lappend rerouted [$net getName]
      }
    }
  }

  set channel [open $::build/eco_grid.txt w]
  puts $channel "stubs [llength $lines] on [join [lsort -unique $stub_layers] ,], [format %.3f [expr {double($stub_length) / $units}]] um in all"
  puts $channel "ties $tie_count"
  puts $channel "nets rerouted [llength $rerouted]"
  puts $channel [join $lines \n]
  puts $channel [join [lmap name [lsort $rerouted] {format "rerouted %s" $name}] \n]
  close $channel
  puts [exec head -3 $::build/eco_grid.txt]
}
