source flow/common.tcl
source flow/pins.tcl
open_stage 4_global_place

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# splits flops into bands of equal count from the bottom up, and orders each band in
# stripes that run east and west in turn, so that a chain starts and ends at the west side.
proc order_by_location {insts chains stripe_height} {
  set placed {}
  foreach inst $insts {
    lappend placed [concat [list $inst] [center $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $placed] / $chains}]
    set last [expr {($chain + 1) * [llength $placed] / $chains - 1}]
    set band [lrange $placed $first $last]
    set low [lindex $band 0 2]
    set high [lindex $band end 2]
    set stripes [expr {2 * max(1, int(ceil(($high - $low) / (2.0 * [dbu $stripe_height]))))}]
    set chain_flops {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set members {}
      foreach flop $band {
        set row [expr {min($stripes - 1, int(($stripes * double([lindex $flop 2] - $low)) / max(1, $high - $low + 1)))}]
        if {$row == $stripe} {
          lappend members $flop
        }
      }
      set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -integer $direction -index 1 $members] {
        lappend chain_flops [lindex $flop 0]
      }
    }
    lappend ordered $chain_flops
  }
  return $ordered
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# the scan flops by the clock that reaches them
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  dict lappend domains [get_full_name $clocks] $inst
}

# chains, numbered from scan_in[0] in the order of the settings
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH"
puts $chain_file "# INDEX POSITION INSTANCE INVERTED, where 1 means that QN holds the complement of the bit that entered at SCAN_IN"
set index 0
set enable_pins {}
foreach {clock count} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock
  foreach chain [order_by_location $flops $count $scan_stripe_height] {
    set length [llength $chain]
    if {$length > $scan_chain_limit} {
      puts "Warning: chain $index on $clock holds $length flops"
    }
    set port_in scan_in\[$index\]
    set port_out scan_out\[$index\]
    puts $chain_file "chain $index $port_in $port_out $clock $length"

    set previous [[$block findBTerm $port_in] getNet]
    set position 0
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      lappend enable_pins [$flop findITerm SE]
      set previous [[$flop findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [new_net scan_[$flop getName]_qn]
        [$flop findITerm QN] connect $previous
      }
      incr position
      puts $chain_file "$index $position [string map {\\ {}} [$flop getName]] [expr {$position % 2}]"
    }

    # SDFH has only QN, so every stage inverts; an odd chain ends in an inverter
    set out_term [$block findBTerm $port_out]
    set tie_net [$out_term getNet]
    $out_term disconnect
    if {$tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    set out_net [new_net scan_out_$index]
    $out_term connect $out_net
    lassign [center [lindex $chain end]] x y
    set end_cell [expr {$length % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set end [new_cell $end_cell scan_end_$index $x $y]
    [$end findITerm A] connect $previous
    [$end findITerm Y] connect $out_net
    incr index
  }
}
close $chain_file
if {[dict size $domains]} {
  error "scan flops on clocks without chains: [dict keys $domains]"
}

# scan enable tree: leaves along the chains, branches over groups of leaves
proc buffer_tree {net pins fanout cell prefix} {
  set buffers {}
  for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
    set group [lrange $pins $first [expr {$first + $fanout - 1}]]
    set x 0
    set y 0
    foreach pin $group {
      lassign [center [$pin getInst]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set name ${prefix}_[llength $buffers]
    set buffer [new_cell $cell $name [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set branch [new_net ${name}_net]
    foreach pin $group {
      if {[$pin getNet] != "NULL"} {
        $pin disconnect
      }
      $pin connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    lappend buffers [$buffer findITerm A]
  }
  return $buffers
}

set leaves [buffer_tree $scan_enable $enable_pins $scan_enable_fanout BUFx4_ASAP7_75t_L scan_enable_leaf]
set branches [buffer_tree $scan_enable $leaves $scan_enable_fanout BUFx8_ASAP7_75t_L scan_enable_branch]
puts "scan: $index chains, scan enable on [llength $enable_pins] pins through [llength $leaves] leaves and [llength $branches] branches"

global_connect
write_verilog $build/5_scan_stitch.v
save_stage
