# routing
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer M4

# outline: the height is set by the stack of four partitions at the top
set target_utilization 0.56
set scan_area_per_flop 0.0729
set tree_and_repair_share 0.10
set die_height 125.28
set core_margin_x 1.296
set core_margin_y 0.54
set tap_distance 25.0

proc level_outline {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
  set scan_area [expr {$flops * $::scan_area_per_flop}]
  set placed_area [expr {($cell_area + $scan_area) * (1.0 + $::tree_and_repair_share)}]

  set core_height [expr {$::die_height - 2 * $::core_margin_y}]
  set rows [expr {int(round($core_height / 0.27))}]
  set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
  set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]

  # taps count into the utilization: two end caps a row, and one tap every other row at the tap distance
  set core_width [expr {$placed_area / $::target_utilization / $core_height}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set taps [expr {int($rows * (2 + $core_width / (2 * $::tap_distance)))}]
    set core_width [expr {($placed_area + $taps * $tap_area) / $::target_utilization / $core_height}]
  }
  set core_width [expr {ceil($core_width / 0.432) * 0.432}]
  set die_width [expr {$core_width + 2 * $::core_margin_x}]

  puts "outline: synthesized cells      [format %9.1f $cell_area] um2"
  puts "outline: scan swap $flops flops  [format %9.1f $scan_area] um2"
  puts "outline: tree and repair [expr {int($::tree_and_repair_share * 100)}]%      [format %9.1f [expr {$placed_area - $cell_area - $scan_area}]] um2"
  puts "outline: taps (about $taps)       [format %9.1f [expr {$taps * $tap_area}]] um2"
  puts "outline: core at [expr {int($::target_utilization * 100)}]%: [format %.1f $core_height] um high, [format %.3f $core_width] um wide"
  puts "outline: die [format %.3f $die_width] x $::die_height um"

  set die [list 0 0 $die_width $::die_height]
  set core [list $::core_margin_x $::core_margin_y [expr {$die_width - $::core_margin_x}] [expr {$::die_height - $::core_margin_y}]]
  return [list $die $core]
}

# macros: none
set macro_row_halo_x 0
set macro_row_halo_y 0

proc place_level_macros {} {
}

# west: row data in the order of the read register beside the partition, controls at mid-height;
# east: the word bus sub-lane by sub-lane with the word clock at mid-height
proc place_level_pins {} {
  set height $::die_height
  set controls {clk_tx tx_rst word_sync row_valid row_first}
  set controls [concat $controls [bus_ports row_rotate] [bus_ports cfg_scale] [bus_ports cfg_offset]]
  set controls [concat $controls scan_en test_mode [bus_ports scan_in] [bus_ports scan_out]]
  set west [concat [bus_slice row_data 0 255] $controls [bus_slice row_data 256 511]]
  spread_pins $west west $::pin_layer 0.5 [expr {$height - 0.5}]

  set east [concat [bus_slice dac_data 0 495] dac_clk [bus_slice dac_data 496 991]]
  spread_pins $east east $::pin_layer 0.5 [expr {$height - 0.5}]
}

proc add_level_blockages {} {
}

# placement
set placement_density 0.62

# scan: seven chains on the core clock and one on the word clock, from scan_in[0] up
set scan_chains {clk_tx 7 clk_dac 1}
set scan_chain_limit 1000
set scan_stripe_height 2.16
set scan_enable_fanout 24

# power grid: M5 straps carry the supply pins that the top meets from M6
set supply_pin_layers M5
set core_straps {
  {M5 0.216 5.184 10.8 2.7}
}
set core_connects {
  {M1 M2}
  {M2 M5}
}
set macro_grids {}
