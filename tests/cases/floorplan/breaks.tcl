source flow/common.tcl
source flow/pins.tcl

set case $::env(BREAK_CASE)
set bad_db $::env(BREAK_TO_DB)
set bad_chains $::env(BREAK_TO_CHAINS)

if {$case eq "unreadable"} {
  set channel [open $bad_db w]
  puts $channel "no database"
  close $channel
  file copy -force $::env(BREAK_FROM_CHAINS) $bad_chains
  exit 0
}

read_db $::env(BREAK_FROM_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# the stitch's chains, each a header without its length and the flops in order
set headers [dict create]
set members [dict create]
set channel [open $::env(BREAK_FROM_CHAINS) r]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "chain"} {
    dict set headers [lindex $words 1] [lrange $words 0 4]
    dict set members [lindex $words 1] {}
  } elseif {[llength $words] == 4 && [lindex $words 0] ne "#"} {
    dict lappend members [lindex $words 0] [lindex $words 2]
  }
}
close $channel

set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc flops_of {index} {
  return [lmap name [dict get $::members $index] {dict get $::by_name $name}]
}

proc set_flops {index flops} {
  dict set ::members $index [lmap flop $flops {string map {\\ {}} [$flop getName]}]
}

proc qn_net {flop} {
  return [[$flop findITerm QN] getNet]
}

proc move_si {flop net} {
  set pin [$flop findITerm SI]
  $pin disconnect
  if {$net ne ""} {
    $pin connect $net
  }
}

proc pin_y {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_pin {port layer edge y} {
  set x [expr {$edge eq "west" ? 0.0 : [microns [$::die xMax]]}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

proc move_inst {inst dx dy} {
  set status [$inst getPlacementStatus]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  lassign [$inst getOrigin] x y
  $inst setLocation [expr {$x + [dbu $dx]}] [expr {$y + [dbu $dy]}]
  $inst setPlacementStatus $status
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

# the input of the first cell after a chain's last flop, found back from its scan_out port
proc chain_end {index} {
  set last [qn_net [lindex [flops_of $index] end]]
  set net [[$::block findBTerm scan_out\[$index\]] getNet]
  while {1} {
    set cell [[driver_of $net] getInst]
    set net [[$cell findITerm A] getNet]
    if {$net eq $last} {
      $cell setDoNotTouch 0
      return [$cell findITerm A]
    }
  }
}

set core_middle_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set core_middle_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set data_bus [expr {$level eq "dac_channel" ? "row_data" : "in_data"}]
set write_chains 1
set repeated_chains {}

switch $case {
  shrink_core {
    # the northern eighth of the rows goes, so the same cells fill less core
    set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
    set count [expr {[llength $rows] / 8}]
    foreach entry [lrange $rows 0 $count] {
      odb::dbRow_destroy [lindex $entry 1]
    }
  }
  no_rows {
    foreach row [$block getRows] {
      odb::dbRow_destroy $row
    }
  }
  placement_blockage {
    odb::dbBlockage_create $block [expr {$core_middle_x - [dbu 2]}] [expr {$core_middle_y - [dbu 2]}] \
      [expr {$core_middle_x + [dbu 2]}] [expr {$core_middle_y + [dbu 2]}]
  }
  routing_blockage {
    odb::dbObstruction_create $block [$tech findLayer M3] $core_middle_x $core_middle_y \
      [expr {$core_middle_x + [dbu 2]}] [expr {$core_middle_y + [dbu 2]}]
  }
  drop_m7 {
    foreach obstruction [$block getObstructions] {
      odb::dbObstruction_destroy $obstruction
    }
  }
  cell_in_halo {
    set sram [dict get $by_name {u_corner_turn.gen_set[1].gen_bank[2].u_bank.u_sram}]
    foreach cell [$block getInsts] {
      if {[string match INVx2_* [[$cell getMaster] getName]]} {
        break
      }
    }
    lassign [$cell getOrigin] x y
    move_inst $cell [microns [expr {[[$sram getBBox] xMax] + [dbu 0.54] - $x}]] \
      [microns [expr {[[$sram getBBox] yMin] + [dbu 10.8] - $y}]]
  }
  pin_off_edge {
    set port [expr {$level eq "dac_channel" ? "word_sync" : "in_valid"}]
    place_pin -pin_name $port -layer M5 -location [list [microns [expr {[$die xMax] / 2}]] 0] -force_to_die_boundary
  }
  pin_spacing {
    set ports [lsort -real -index 1 [lmap port [bus_ports $data_bus] {list $port [pin_y $port]}]]
    lassign [lindex $ports 9] low low_y
    lassign [lindex $ports 10] high
    move_pin $high $pin_layer west [expr {$low_y + 0.096}]
  }
  pin_layer {
    set port [expr {$level eq "dac_channel" ? "dac_data\[5\]" : "in_start"}]
    set edge [expr {$level eq "dac_channel" ? "east" : "west"}]
    move_pin $port [expr {$level eq "dac_channel" ? "M6" : "M8"}] $edge [pin_y $port]
  }
  no_supply_wires {
    foreach net [$block getNets] {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }
  no_supply_ports {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        odb::dbBTerm_destroy $bterm
      }
    }
  }
  supply_strap {
    set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $wire [$tech findLayer M6] $core_middle_x $core_middle_y \
      [expr {$core_middle_x + [dbu 20]}] [expr {$core_middle_y + [dbu 0.5]}] STRIPE
  }
  swap_bits {
    set low_y [pin_y dac_data\[10\]]
    set high_y [pin_y dac_data\[11\]]
    move_pin dac_data\[10\] $pin_layer east $high_y
    move_pin dac_data\[11\] $pin_layer east $low_y
  }
  clock_at_end {
    move_pin dac_clk $pin_layer east [expr {[pin_y dac_data\[991\]] + 0.144}]
  }
  port_off_track {
    # one track north, where the next pin is three tracks away
    set ports [lsort -real -index 1 [lmap port [concat [bus_ports dac1_data] dac1_clk] {list $port [pin_y $port]}]]
    for {set index 1} {[lindex $ports $index 1] - [lindex $ports $index-1 1] < 0.095
                       || [lindex $ports $index+1 1] - [lindex $ports $index 1] < 0.143} {incr index} {}
    lassign [lindex $ports $index] port y
    move_pin $port $pin_layer east [expr {$y + 0.048}]
  }
  bypass_buffer {
    set outer [[$block findBTerm dac1_data\[7\]] getNet]
    set buffer [[driver_of $outer] getInst]
    set inner [[$buffer findITerm A] getNet]
    set partition_pin [driver_of $inner]
    foreach object [list $buffer $outer $inner] {
      $object setDoNotTouch 0
    }
    [$buffer findITerm Y] disconnect
    $partition_pin disconnect
    $partition_pin connect $outer
  }
  buffer_off_row {
    move_inst [[driver_of [[$block findBTerm dac2_data\[100\]] getNet]] getInst] 0 0.54
  }
  unfix_sram {
    [dict get $by_name {u_corner_turn.gen_set[1].gen_bank[5].u_bank.u_sram}] setPlacementStatus PLACED
  }
  drop_sram {
    odb::dbInst_destroy [dict get $by_name {u_corner_turn.gen_set[1].gen_bank[6].u_bank.u_sram}]
  }
  flip_sram {
    set sram [dict get $by_name {u_corner_turn.gen_set[0].gen_bank[3].u_bank.u_sram}]
    set x [[$sram getBBox] xMin]
    set y [[$sram getBBox] yMin]
    $sram setPlacementStatus PLACED
    $sram setOrient R0
    $sram setLocation $x $y
    $sram setPlacementStatus FIRM
  }
  move_partition {
    move_inst [dict get $by_name u_channel2] 0 2.16
  }
  scan_end_open {
    [chain_end 3] disconnect
  }
  chain_file_order {
    set flops [flops_of 2]
    set_flops 2 [concat [lrange $flops 0 3] [list [lindex $flops 5] [lindex $flops 4]] [lrange $flops 6 end]]
  }
  splice {
    # the first flops of chain 1 move to the end of chain 0, which then holds 1010
    set first [flops_of 0]
    set second [flops_of 1]
    set count [expr {1010 - [llength $first]}]
    set scan_in [[[lindex $second 0] findITerm SI] getNet]
    set end [chain_end 0]
    move_si [lindex $second 0] [qn_net [lindex $first end]]
    $end disconnect
    $end connect [qn_net [lindex $second $count-1]]
    move_si [lindex $second $count] $scan_in
    set_flops 0 [concat $first [lrange $second 0 $count-1]]
    set_flops 1 [lrange $second $count end]
  }
  clock_swap {
    set clock [[[lindex [flops_of 7] 0] findITerm CLK] getNet]
    set pin [[lindex [flops_of 0] 9] findITerm CLK]
    $pin disconnect
    $pin connect $clock
  }
  drop_flop {
    set flops [flops_of 4]
    move_si [lindex $flops 10] [qn_net [lindex $flops 8]]
    move_si [lindex $flops 9] ""
    set_flops 4 [lreplace $flops 9 9]
  }
  sync_end {
    # the first stage of a reset synchronizer, made a scan flop, ends chain 6
    set sync [dict get $by_name u_clock_generator.u_tx_reset_sync.stage1_n\$_DFF_PN0_]
    set name [$sync getName]
    set flops [flops_of 6]
    set end [chain_end 6]
    set nets [lmap pin {CLK D QN} {[$sync findITerm $pin] getNet}]
    lassign [$sync getOrigin] x y
    odb::dbInst_destroy $sync
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    foreach pin {CLK D QN} net $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect [[[lindex $flops end] findITerm SE] getNet]
    [$flop findITerm SI] connect [qn_net [lindex $flops end]]
    $end disconnect
    $end connect [lindex $nets 2]
    set_flops 6 [concat $flops [list $flop]]
  }
  spare_clocked {
    # a spare flop off the chains, its clock pin taken from the tie cell onto a chain's clock
    set spare [lindex [lsort [lmap inst [$block getInsts] {
      if {![string match spare_*_SDFHx1_* [$inst getName]]} continue
      set inst
    }]] 0]
    $spare setDoNotTouch 0
    set pin [$spare findITerm CLK]
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
    $pin connect [[[lindex [flops_of 0] 0] findITerm CLK] getNet]
  }
  partition_scan_swap {
    set partition [dict get $by_name u_channel0]
    set first [$partition findITerm scan_out\[0\]]
    set second [$partition findITerm scan_out\[1\]]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
  }
  invert_link {
    # an inverter between flops 20 and 21 of chain 5 turns the polarity of the rest of the chain,
    # which the chain file still lists as the stitch wrote it
    set flops [flops_of 5]
    lassign [[lindex $flops 19] getOrigin] x y
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] scan_break_inverter]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set link [odb::dbNet_create $block scan_break_link]
    [$inverter findITerm A] connect [qn_net [lindex $flops 19]]
    [$inverter findITerm Y] connect $link
    move_si [lindex $flops 20] $link
  }
  repeat_chain {
    lappend repeated_chains 3
  }
  drop_chain {
    dict unset headers 7
    dict unset members 7
  }
  chain_line {
    dict set headers 8 {chain 8 scan_in[8]}
    dict set members 8 {}
  }
  no_chain_file {
    set write_chains 0
  }
  default {
    error "no case $case"
  }
}

write_db $bad_db
if {$write_chains} {
  set channel [open $bad_chains w]
  puts $channel "# chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH"
  foreach index [concat [dict keys $headers] $repeated_chains] {
    set header [dict get $headers $index]
    set flops [dict get $members $index]
    if {[llength $header] == 5} {
      lappend header [llength $flops]
    }
    puts $channel [join $header]
    set position 0
    foreach flop $flops {
      incr position
      puts $channel "$index $position $flop [expr {$position % 2}]"
    }
  }
  close $channel
}
