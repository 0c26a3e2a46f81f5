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

# release 2.0 keeps the outline of the 1.x line, so that its smaller cell area shows as lower
# utilization and integration sees the same block
set kept_core_width [expr {$release_line == 1 ? {} : 75.168}]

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
  if {$::kept_core_width != ""} {
    puts "outline: core width kept at $::kept_core_width um, [format %.3f $core_width] um at the target utilization"
    set core_width $::kept_core_width
  }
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

# west: four sub-lane bands from the south, each with bit b of sample j from the eight banks
# side by side (row_data[64k + 16j + b]), so that the read rotation stays local to its pins;
# controls between bands 1 and 2. East: the word bus sub-lane by sub-lane, word clock at mid-height.
set band_height [expr {$die_height / 4}]
set control_gap 6.6

proc place_level_pins {} {
  set data [bus_ports row_data]
  for {set sublane 0} {$sublane < 4} {incr sublane} {
    set band {}
    for {set bit 0} {$bit < 16} {incr bit} {
      for {set bank 0} {$bank < 8} {incr bank} {
        lappend band [lindex $data [expr {64 * $bank + 16 * $sublane + $bit}]]
      }
    }
    set low [expr {$sublane * $::band_height + 0.5}]
    set high [expr {($sublane + 1) * $::band_height - 0.5}]
    if {$sublane == 1} {
      set high [expr {$high + 0.5 - $::control_gap / 2}]
    } elseif {$sublane == 2} {
      set low [expr {$low - 0.5 + $::control_gap / 2}]
    }
    spread_pins $band west $::pin_layer $low $high
  }

  set controls {clk_tx tx_rst word_sync row_valid row_first}
  set controls [concat $controls [bus_ports row_rotate] [bus_ports cfg_scale] [bus_ports cfg_offset]]
  set controls [concat $controls scan_en test_mode [bus_ports scan_in] [bus_ports scan_out]]
  set middle [expr {2 * $::band_height}]
  spread_pins $controls west $::pin_layer [expr {$middle - $::control_gap / 2 + 0.1}] [expr {$middle + $::control_gap / 2 - 0.1}]

  set east [concat [bus_slice dac_data 0 495] dac_clk [bus_slice dac_data 496 991]]
  spread_pins $east east $::pin_layer 0.5 [expr {$::die_height - 0.5}]
}

proc add_level_blockages {} {
}

# placement
set placement_density 0.62
set port_buffer_cell BUFx4_ASAP7_75t_L
set hold_buffered_ports {}
set port_hold_cell {}

# scan: seven chains on the core clock and one on the word clock, from scan_in[0] up
set scan_chains {clk_tx 7 clk_dac 1}
set scan_chain_limit 1000
set scan_stripe_height 2.16
set scan_enable_fanout 24

# power grid: M5 straps carry the supply pins that the top meets from M6
set supply_pin_layers M5
set core_straps {
  {M5 0.216 2.484 5.4 2.7}
}
set core_connects {
  {M1 M2}
  {M2 M5}
}
set macro_grids {}

# clock tree: the core clock from the west entry, the word clock from its divider beside it
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# clusters of up to 64 flops within 80 um take one level off the tree: the registers landed 20 ps
# earlier after routing, with a clock pin slew of 30 ps at TT, and the spread across the levels
# closes with margin (run r16)
set clock_cluster_size 64
set clock_cluster_diameter 80
set divider_flop_cell SDFHx4_ASAP7_75t_SL
set divider_side_buffer BUFx2_ASAP7_75t_L
set divider_clock_buffer BUFx8_ASAP7_75t_SL
set divider_inverter_cell INVx4_ASAP7_75t_SL
set divider_mux_cell AO22x2_ASAP7_75t_SL
set entry_divider u_word_clock.clk_dac_divider*
set clock_delay_cell BUFx8_ASAP7_75t_L
set clock_delay_step 28.0
set clock_delay_fine_cell BUFx8_ASAP7_75t_SL
set clock_root_delay_cell BUFx12_ASAP7_75t_L
set clock_spread_limit 1000.0
set divided_clock_window 5.0
set bypass_mux_delay 15.0
set clock_root_pins {}
set delay_core_registers 0
set clock_tree_options {}
set clock_max_skew 40
# a trial for release 2.1 (run r33): each gate moves up the core tree while its registers land
# more than the tolerance after the free ones. It loaded the upper nets and delayed the free
# registers, and is off
set hoist_gates 0
set gate_tolerance 3.0
set gate_delay_cells {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set repair_max_slew 290
set setup_margin 10
set hold_margin 15
set routed_hold_margin 5
set routed_hold_options {}
set global_route_hold_margin 15
# in shift mode the word register's clock comes through the bypass on the clock entry and lands
# level with the staging registers, which the functional exception does not cover there. On the
# first buffer's output the D inputs missed by up to 7.7 ps at FF, and shift hold repair with a
# 10 ps margin then padded all 992 (trial builds for r16); from the entry, it pads those that miss.
set shift_hold_repair 1
set shift_hold_margin 0
# release 2.0's staging registers hang behind their clock gates, and at a margin of 0 the
# sign-off read 98 of their paths into the word register 0.1 to 2.7 ps short in shift mode at FF
# (run r27), and flat timing across the levels read them 0.6 ps short with a margin of 6 ps,
# since a partition's hold reads 4 to 6 ps worse there than alone; a margin pads those that come near
if {$release_line == 2} {
  set shift_hold_margin 10
}
set routed_input_pad_margin 0.0
set clock_branch_derate {}
set abstract_free_layer {}
set padded_input_ports {}
set core_tree_clock clk_tx
set macro_clock_pins {}
set macro_clock_window 0.0
set macro_clock_delay_cell {}
set core_tree_latest 0.0
set cts_hold_options {}
set input_pad_margin 0.0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc hold_clock_pins {} {
}

proc attach_clock_pins {} {
}

proc land_held_registers {} {
}

set clock_groups {
  {"clk_tx, every flop" * clk_tx}
  {"clk_tx, input register" u_channel_input.* clk_tx}
  {"clk_tx, word staging" *u_skew_delay_line.staged* clk_tx}
  {"clk_dac, word register" u_word_register.* clk_dac}
}
set clock_macro_pins {}

# the word clock dividers stay at the clock entry, and the word register lands behind them, after
# the staging registers that it captures from. The staging registers stay on the core tree: their
# hold check into the word register is moved two core cycles by the constraints. In shift mode
# the bypass lands the word register at the staging registers' mean, since every flop then runs
# on the one scan clock and the staging registers feed it there too.
set divided_clocks {
  {u_word_clock.clk_dac*_divider* u_word_register.* clk_dac *u_skew_delay_line.staged* clk_tx 0.0}
}
set bypass_at_reference 1

# routing: global route keeps a share of each layer for pin access and the router's detours
set routing_adjustments {
  {M2 0.5}
  {M3 0.3}
  {M4 0.2}
  {M5 0.2}
}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL}

# spare cells, release 2.1: clusters placed with the logic, before the clock tree, so that the
# tree, the repairs and the routes are built around them. Each cluster holds four scan flops,
# inverters, NAND2, NOR2, buffers and the complex gates that release 1.3's change drew on (it
# found no flop, INVx2 or NOR2 left in the west clusters). A spare flop's clock pin is tied low
# with its other inputs, and it stands on no scan chain: on a tree leaf it would draw clock power
# and load the leaf it hangs from, and a change that takes it routes its clock from the nearest
# leaf, as release 1.3's did.
set spares_at_place $release_21
if {$release_21} {
  set spare_masters {INVx2 INVx2 INVx2 INVx2 BUFx2 BUFx2 BUFx4 NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1
                     AOI21x1 AOI22x1 OAI21x1 OAI22x1 AO22x1 SDFHx1 SDFHx1 SDFHx1 SDFHx1}
  # the gearbox, the skew delay line's offset control and its gates, and the scaler
  set spare_regions {
    gearbox sublane*.u_gearbox.*
    skew {sublane*.u_skew_delay_line.active_offset* sublane*.u_skew_delay_line.u_*_gate*}
    scaler u_sample_scaler.*
  }
}

proc place_clock_entry {} {
}

