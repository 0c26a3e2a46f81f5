# routing: M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M4

# outline: data flows west to east through these columns; the partition column is as wide as its view
set columns {
  west_strip 20.0
  write_channel 90.0
  sram_a 33.25
  centre_channel 40.0
  sram_b 33.25
  read_channel 70.0
}
# the east channel holds a buffer for each DAC port; its rows, past the macro halo, are just
# wide enough for the tap cutter to keep them
set partition_gap 16.848
set partition_channel 10.8
set die_height 546.48
set core_margin 0.54
set tap_distance 25.0

# origins of macros stay on a 0.432 um grid in x and 2.16 um in y, where sites, rows
# and the M4 and M5 tracks meet, so that the partition pins sit on the tracks of the top.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc block_width {cell} {
  return [microns [[[ord::get_db] findMaster $cell] getWidth]]
}

proc level_outline {} {
  set x 0.0
  set ::column_x [dict create]
  foreach {name width} $::columns {
    dict set ::column_x $name $x
    set x [expr {$x + $width}]
    puts "outline: $name [format %7.2f $width] um, to [format %.2f $x]"
  }
  set partition_width [block_width dac_channel]
  dict set ::column_x partitions $x
  set die_width [snap [expr {$x + $partition_width + $::partition_gap}] 0.432]
  set ::die_width $die_width
  puts "outline: partitions [format %7.2f $partition_width] um and [format %.3f $::partition_gap] um to the east edge"

  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr flops [string match DFFHQN* [$master getName]]
    }
  }
  set free_area [expr {$die_width * $::die_height - $macro_area}]
  set placed_area [expr {($cell_area + $flops * 0.0729) * 1.1}]
  puts "outline: die [format %.3f $die_width] x $::die_height um"
  puts "outline: cells [format %.0f $cell_area] um2 with scan and repair [format %.0f $placed_area] um2, [format %.1f [expr {100 * $placed_area / $free_area}]]% of the [format %.0f $free_area] um2 beside the macros"

  set die [list 0 0 $die_width $::die_height]
  set core [list $::core_margin $::core_margin [expr {$die_width - $::core_margin}] [expr {$::die_height - $::core_margin}]]
  return [list $die $core]
}

# macros: set A in column A, mirrored so that its pins face the centre channel; set B in
# column B with its pins to the west; bank k of both sets in row k of eight; the four
# partitions stacked on the east edge, channel 0 at the bottom
set sram_name_rule {gen_set\[([01])\]\.gen_bank\[([0-7])\]}
set partition_name_rule {^u_channel([0-3])$}
set macro_row_halo_x 2.16
set macro_row_halo_y 5.4

proc place_level_macros {} {
  set block [ord::get_db_block]
  set row_pitch [expr {$::die_height / 8}]
  set sram_width [block_width fakeram7_64x256]
  set sram_height [microns [[[ord::get_db] findMaster fakeram7_64x256] getHeight]]
  set placed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]
    set cell [[$inst getMaster] getName]
    if {$cell == "fakeram7_64x256"} {
      if {![regexp $::sram_name_rule $plain_name -> set bank]} {
        error "SRAM $name does not name its set and bank"
      }
      set column [expr {$set ? "sram_b" : "sram_a"}]
      set x [snap [dict get $::column_x $column] 0.432]
      set y [snap [expr {$bank * $row_pitch + ($row_pitch - $sram_height) / 2}] 2.16]
      set orientation [expr {$set ? "R0" : "MY"}]
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
      incr placed
    } elseif {$cell == "dac_channel"} {
      if {![regexp $::partition_name_rule $plain_name -> channel]} {
        error "partition $name does not name its channel"
      }
      set height [microns [[$inst getMaster] getHeight]]
      set stack [expr {4 * $height + 3 * $::partition_channel}]
      set x [snap [expr {$::die_width - $::partition_gap - [block_width dac_channel]}] 0.432]
      set y [snap [expr {($::die_height - $stack) / 2 + $channel * ($height + $::partition_channel)}] 2.16]
      place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
      incr placed
    }
  }
  if {$placed != 20} {
    error "placed $placed macros, expected 16 SRAMs and 4 partitions"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# west: the eight lanes' copies of each input bit side by side, clocks, resets, AXI and
# scan at mid-height; east: each DAC port on the track of its partition pin
proc place_level_pins {} {
  set lanes {}
  set data [bus_ports in_data]
  for {set bit 0} {$bit < 256} {incr bit} {
    for {set lane 0} {$lane < 8} {incr lane} {
      lappend lanes [lindex $data [expr {256 * $lane + $bit}]]
    }
  }
  set controls {clk_tx tx_rst_n cfg_rst_n in_valid in_start cfg_clk}
  foreach port {axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb axi_bvalid axi_bready axi_bresp
                axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready axi_rdata axi_rresp} {
    if {[[ord::get_db_block] findBTerm $port] != "NULL"} {
      lappend controls $port
    } else {
      set controls [concat $controls [bus_ports $port]]
    }
  }
  set controls [concat $controls scan_clk scan_en test_mode [bus_ports scan_in] [bus_ports scan_out]]
  set west [concat [lrange $lanes 0 1023] $controls [lrange $lanes 1024 end]]
  spread_pins $west west $::pin_layer 1.0 [expr {$::die_height - 1.0}]

  set east {}
  for {set channel 0} {$channel < 4} {incr channel} {
    set east [concat $east [bus_ports dac${channel}_data] dac${channel}_clk]
  }
  align_pins $east east $::pin_layer
  buffer_partition_outputs $east
}

# each DAC port gets a buffer in the east channel, in the row of its partition pin, so that
# data and word clock pass the same cell and wire; repairs leave these cells and nets alone
set dac_port_buffer BUFx4_ASAP7_75t_L
set dac_buffer_offset 1.08
set dac_buffer_pitch 3.24

proc buffer_partition_outputs {ports} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::dac_port_buffer]
  set cell_width [$master getWidth]
  set die_x [[$block getDieArea] xMax]

  # channel rows by index, and the cells already in them
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $die_x - [dbu 2.0]} {
      set row_height [$box dy]
      dict set rows [$box yMin] $row
    }
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$box xMin] > $die_x - [dbu 20.0]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set row_keys [lsort -integer [dict keys $rows]]
  set bottom [lindex $row_keys 0]

  set added 0
  foreach port $ports {
    set outer [[$block findBTerm $port] getNet]
    set pin ""
    foreach iterm [$outer getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin $iterm
      }
    }
    set box [$pin getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_y [expr {$bottom + (($pin_y - $bottom) / $row_height) * $row_height}]
    if {![dict exists $rows $row_y]} {
      error "no channel row at the pin of $port"
    }
    set row [dict get $rows $row_y]
    set row_x [[$row getBBox] xMin]

    # first free place from the west end of the row, one pitch apart
    set x [expr {$row_x + [dbu $::dac_buffer_offset]}]
    set cells [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    while {1} {
      set clear 1
      foreach cell $cells {
        if {$x < [lindex $cell 1] && [lindex $cell 0] < $x + $cell_width} {
          set clear 0
        }
      }
      if {$clear} {
        break
      }
      set x [expr {$x + [dbu $::dac_buffer_pitch]}]
    }
    if {$x + $cell_width > [[$row getBBox] xMax]} {
      error "channel row at the pin of $port is full"
    }
    dict lappend taken $row_y [list $x [expr {$x + $cell_width}]]

    set name [string map {\[ _ \] {}} $port]_buffer
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    $pin disconnect
    $pin connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
    $buffer setDoNotTouch 1
    $inner setDoNotTouch 1
    $outer setDoNotTouch 1
    incr added
  }
  puts "ports: $added buffers in the east channel"
}

# one third of the M7 tracks is reserved for the chip's receive buses, as narrow routing
# blockages between the via columns of the grid, so that no M6 strap is fed from one end.
set via_column_pitch 12.288
set via_column_offset 8.192
set reserved_m7_share [expr {1.0 / 3}]
set abstract_free_layer M7

proc via_columns {} {
  set columns {}
  for {set x $::via_column_offset} {$x < $::die_width - 1.0} {set x [expr {$x + $::via_column_pitch}]} {
    lappend columns $x
  }
  return $columns
}

proc add_level_blockages {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  set tracks [llength [$grid getGridX]]
  set pitch [microns [$layer getPitch]]
  set columns [via_columns]
  set gaps [expr {[llength $columns] - 1}]
  set band_tracks [expr {int(ceil($tracks * $::reserved_m7_share / $gaps))}]
  set band_width [expr {$band_tracks * $pitch}]
  set first_track [microns [lindex [$grid getGridX] 0]]
  for {set gap 0} {$gap < $gaps} {incr gap} {
    set middle [expr {([lindex $columns $gap] + [lindex $columns [expr {$gap + 1}]]) / 2}]
    set low [expr {$first_track + round(($middle - $band_width / 2 - $first_track) / $pitch) * $pitch - $pitch / 2}]
    odb::dbObstruction_create $block $layer [dbu $low] [dbu 0] [dbu [expr {$low + $band_width}]] [[$block getDieArea] yMax]
  }
  puts "M7 reservation: $gaps bands of $band_tracks tracks ([format %.3f $band_width] um), [expr {$gaps * $band_tracks}] of $tracks tracks ([format %.1f [expr {100.0 * $gaps * $band_tracks / $tracks}]]%)"
}

# placement
set placement_density 0.6
set port_buffer_cell BUFx4_ASAP7_75t_L
# the shaper inputs' port buffers are hold cells, sized below with their input registers
set hold_buffered_ports {in_data*}
set port_hold_cell HB3xp67_ASAP7_75t_L

# scan: seven chains on the core clock and one on the configuration clock; the partition
# chains run from scan_in[8] up, straight through to the partitions
set scan_chains {clk_tx 7 clk_cfg 1}
set scan_chain_limit 1000
set scan_stripe_height 4.32
set scan_enable_fanout 24

# power grid: rails, M5 and M6 straps, M7 only in the via columns, M8 and M9 mesh. Each rail
# has an M5 strap every 5.4 um, because a row that ends beside a macro carries its current on
# the thin rails from the last strap, and an M6 strap every 5.4 um, because the partitions take
# their current from M6 along their own M5 straps; M8 and M9 are as wide as the layers allow,
# and M8, which no bump constrains, has twice the straps of M9
set supply_pin_layers M9
set core_straps [list \
  {M5 0.216 2.484 5.4 2.7} \
  {M6 0.288 2.412 5.4 2.7} \
  [list M7 0.544 0.544 $via_column_pitch [expr {$via_column_offset - 0.816 - $core_margin}]] \
  {M8 2.0 3.0 10.0 5.0} \
  {M9 2.0 8.0 20.0 5.0} \
]
set core_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 -cut_pitch 0.078}
  {M7 M8}
  {M8 M9 -cut_pitch 0.114}
}
set macro_grids {
  {sram fakeram7_64x256 {2 2 2 2} {M4 M5}}
  {partition dac_channel {0 0 0 0} {M5 M6}}
}

# clock tree: core clock tree from the root mux at the west port, with the SRAM clock pins as its
# sinks, where the tree builder clocks them ahead of the registers; the partitions on a branch of
# their own, and cfg_clk on the register file's leaves. Every clock cell is SLVT.
set clock_wire_layer M6
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_cluster_size 32
set clock_cluster_diameter {}
set divider_flop_cell SDFHx4_ASAP7_75t_SL
set divider_side_buffer BUFx2_ASAP7_75t_L
set divider_clock_buffer BUFx8_ASAP7_75t_SL
set divider_inverter_cell INVx4_ASAP7_75t_SL
set divider_mux_cell AO22x2_ASAP7_75t_SL
set entry_divider u_clock_generator.cfg_divider*
set clock_delay_cell BUFx8_ASAP7_75t_L
set clock_delay_step 28.0
set clock_delay_fine_cell BUFx8_ASAP7_75t_SL
set clock_root_delay_cell BUFx12_ASAP7_75t_L
set clock_root_fine_cell BUFx12_ASAP7_75t_SL
# delay cells at the root of the core tree land the top's registers later, nearer the partitions'
# registers, whose branch hangs from the root mux ahead of them, as far as the top's insertion
# limit of 350 ps allows. Their count follows the tree as built: two fixed cells put the latest
# register at 345.5 ps in run r11 and at 372.3 ps in run r12, whose placement differed. The aim
# is on the step's estimate, before the partition branch and the input registers' tree join the
# entry net. The own checks read the latest register about 3 ps later than the step in run r13
# and 0.7 ps later in a trial build for r16, so 344 ps leaves room below the limit. With the
# register file's tree, which stays at the entry, it also keeps the clk_cfg crossing pairs within
# their 100 ps.
set core_tree_clock clk_tx
set core_tree_latest 344.0
# release 2.0's partitions land their registers about 20 ps later behind their clock gates, and
# the spread across the levels runs from their latest register to the top's earliest. The top's
# tree then takes two of the faster delay cells (about 19 ps each on the estimate) against one
# slower one (24 ps): the aim moves up to 351 ps, since the own checks read the latest register
# 6 to 10 ps earlier than the step's estimate in the trial builds of run r27
if {$release_line == 2} {
  set core_tree_cells {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  set core_tree_latest 351.0
}
# release 2.1 keeps 15 ps below the insertion limit on the routes, at 335 ps. The clock step's
# estimate read the latest register 13.4 and 16.0 ps above the extracted routes in the first
# trials of run r33, so it places its whole delay cells against 335 + 13 ps on the estimate,
# and the routed landing (Routing) sets the figure: it gives each delay cell the kind, and each
# early leaf the size, that lands the latest register nearest below 334 ps on the extracted
# wires, with 1.5 ps kept for the wires that the landing routes again, and a last swap of
# threshold voltage after the final route, which moves no wire
if {$release_21} {
  set core_tree_latest 335.0
  set core_tree_estimate_offset 13.0
  set routed_clock_aim 334.0
  set routed_clock_guard 1.5
  set routed_clock_passes 2
  set routed_clock_roots {clock_root_delay_input_* u_input_port.entry_data* clock_root_delay_[0-9]* *}
  set routed_leaf_window 3.0
  set routed_macro_masters {fakeram7_64x256}
  # the root cells' kinds on the routes reach past the clock step's, both ways, since the step's
  # estimate missed the routes by -16 to +2 ps in the trials of run r33
  set routed_clock_kinds {BUFx24_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
  # the routed landing moves the input registers' leaves by a few ps, and hold repair then put
  # two cells on one shaper input in trial I of run r33; the target allows one
  set single_hold_inputs {in_data*}
  set core_tree_fine_cells {}
  foreach kind {16f_ASAP7_75t_SL 12f_ASAP7_75t_SL 12_ASAP7_75t_SL 10_ASAP7_75t_SL 8_ASAP7_75t_SL
                16f_ASAP7_75t_L 12f_ASAP7_75t_L 12_ASAP7_75t_L 10_ASAP7_75t_L 8_ASAP7_75t_L} {
    lappend core_tree_fine_cells BUFx$kind
  }
  set routed_clock_kinds [concat $core_tree_fine_cells $routed_clock_kinds]
}
# the tree put four SRAM clock pins 25 to 35 ps ahead of the registers' mean in one build and
# none in the build before, with the same settings; those more than 15 ps ahead get a delay cell
# release 2.1: leaves that land more than 3 ps ahead of the latest get a delay cell, another size
# or the slower threshold voltage
set leaf_window [expr {$release_21 ? 3.0 : 0.0}]
set leaf_delay_cell BUFx3_ASAP7_75t_L
set leaf_cells {}
foreach size {16f 12f 12 10 8 6f 4} {
  lappend leaf_cells BUFx${size}_ASAP7_75t_SL BUFx${size}_ASAP7_75t_L
}
set macro_clock_pins {fakeram7_64x256 clk clk_tx}
set macro_clock_window 15.0
set macro_clock_delay_cell BUFx8_ASAP7_75t_L
set clock_spread_limit 72.0
set divided_clock_window 60.0
set bypass_mux_delay 15.0
set bypass_at_reference 0
set clock_root_pins {u_clock_generator.u_root_mux.u_mux/Y u_clock_generator.u_cfg_mux.u_mux/Y}

# the shaper input registers get a tree of their own, whose root joins the core clock tree where
# they land at the mean arrival of the other registers, from which their inputs' minimum delay of
# 0 ps counts. Hold repair alone put about 2.7 cells on each input there (5,515 on in_data, run
# r09); a hold cell as the port buffer and one sized pad behind it cover the same. A lead ahead
# of the mean (41 ps, run r15) saved the port buffer but widened the clk_tx spread by as much.
set input_registers u_input_port.entry_data*
set input_register_lead 0.0
set input_delay_window 10.0
lappend clock_root_pins input_clock_root/Y
# in_valid and in_start feed logic as well as registers, and a hold cell at their ports slowed
# that logic by 90 ps, so they are left to hold repair
set padded_input_ports {in_data*}
set input_pad_margin 8.0
set delay_core_registers 0
set clock_tree_options {}
set clock_max_skew 50
set partition_branch_offset 6.0
set partition_trunk_repeaters 2
set partition_trunk_cell BUFx16f_ASAP7_75t_SL
set partition_leaf_cell BUFx16f_ASAP7_75t_SL
set repair_max_slew 290
set setup_margin 10
set hold_margin 2
# hold repair pads only the ends that miss, at the tree as on the routes: keeping slack in hand
# at ends that met narrowly put a second cell on 110 of the padded shaper inputs (run r12)
set cts_hold_options -hold_missed_only
set routed_hold_margin 3
# on the routes hold repair pads only the ends that miss: padding those that met narrowly put a
# second cell on 557 of the padded shaper inputs
set routed_hold_options -hold_missed_only
# the shaper inputs missed hold by up to 4 ps at FF at sign-off with pads aimed at the routed
# margin (run r10), so their pads aim further
set routed_input_pad_margin 10.0
set global_route_hold_margin -1
set shift_hold_repair 1
set shift_hold_margin 15
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc hold_clock_pins {} {
  # cfg_clk keeps its port buffer: the buffer's input leaves the clk_cfg net here and is hung
  # on a leaf of the tree once it is built. Moving the port itself would leave the buffer
  # driving the tree root from a leaf, a loop.
  set ::cfg_clock_port [[ord::get_db_block] findBTerm cfg_clk]
  set ::cfg_clock_buffer_input ""
  foreach iterm [[$::cfg_clock_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set ::cfg_clock_buffer_input [[$iterm getInst] findITerm A]
    }
  }
  if {$::cfg_clock_buffer_input == ""} {
    error "cfg_clk has no port buffer"
  }
  set ::cfg_clock_net [$::cfg_clock_buffer_input getNet]
  [$::cfg_clock_buffer_input getInst] setDoNotTouch 0
  $::cfg_clock_buffer_input disconnect

  set block [ord::get_db_block]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] input_clock_root]
  set net [odb::dbNet_create $block input_clock]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  set x 0
  set y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $::input_registers [plain_name $inst]]} {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $net
      lassign [center_of [$inst getBBox]] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      incr count
    }
  }
  move_cells_to [list $root] [list [expr {$x / $count}] [expr {$y / $count}]]
  $root setPlacementStatus PLACED
  set ::input_clock_root $root

  set ::held_partition_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master == "dac_channel"} {
      set pin [$inst findITerm clk_tx]
      lappend ::held_partition_pins $pin
      $pin disconnect
    }
  }
}

proc new_clock_buffer {cell name x y input} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# the four partitions hang on a branch of their own from the root: repeaters east along the
# trunk, then an H of equal halves whose cells stand midway between two clock pins, so that the
# four pins see equal wire and cells
proc partition_branch {root_net} {
  set pins {}
  foreach pin $::held_partition_pins {
    lassign [center_of [$pin getBBox]] x y
    lappend pins [list $pin [microns $x] [microns $y]]
  }
  set pins [lsort -real -index 2 $pins]
  set x [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] - $::partition_branch_offset}]
  set middle [expr {([lindex $pins 1 2] + [lindex $pins 2 2]) / 2}]

  lassign [center_of [[net_driver $root_net] getBBox]] root_x root_y
  set root_x [microns $root_x]
  set root_y [microns $root_y]
  set net $root_net
  for {set step 0} {$step < $::partition_trunk_repeaters} {incr step} {
    set share [expr {double($step) / $::partition_trunk_repeaters}]
    set net [new_clock_buffer $::partition_trunk_cell partition_trunk_$step \
      [expr {$root_x + $share * ($x - $root_x)}] [expr {$root_y + $share * ($middle - $root_y)}] $net]
  }
  set centre [new_clock_buffer $::partition_trunk_cell partition_branch_centre $x $middle $net]
  foreach half {0 1} {
    set low [lindex $pins [expr {2 * $half}]]
    set high [lindex $pins [expr {2 * $half + 1}]]
    set side [new_clock_buffer $::partition_leaf_cell partition_branch_$half $x [expr {([lindex $low 2] + [lindex $high 2]) / 2}] $centre]
    foreach pin [list $low $high] {
      [lindex $pin 0] connect $side
    }
  }
  global_connect
}

# the partition branch is wire delay for the most part: it runs on M6 and M7 at their minimum
# width, since sign-off extracts a wider rule at that width too and the flow's timing must agree
set clock_trunk_layers M6-M7
# the flow's delay calculation put the partition pins 15.6 ps earlier than sign-off did at FF on
# the same extracted branch (177.7 against 193.3 ps, run r10), and hold into the partitions then
# failed by 11 ps at sign-off. Derates of 1.20 and 1.10, which matched the two at u_channel0,
# still left three row_data pins of u_channel2 and u_channel3 2.5 ps short (run r11), so the
# flow now times the branch about 10 ps later than sign-off does
set clock_branch_derate {partition_* 1.30 1.15}

proc route_partition_branch {} {
  set trunks 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] == "CLOCK" && [string match partition_* $name]} {
      set_net_routing -layers $::clock_trunk_layers [get_nets $name]
      incr trunks
    }
  }
  puts "partition branch: $trunks nets on $::clock_trunk_layers"
}

# the input registers' tree hangs on the root mux, where it lands about 55 ps ahead of the other
# registers, and delay cells at its root bring it to their mean. A tap of the core tree served
# while the tree aimed ahead of the mean (run r15); aimed at the mean, its 2,048 registers loaded
# a leaf net and landed 40 ps past the aim.
proc land_held_registers {} {
  set root_mux [[ord::get_db_block] findInst u_clock_generator.u_root_mux.u_mux]
  set entry [[$root_mux findITerm Y] getNet]
  set root [$::input_clock_root findITerm A]
  $root connect $entry
  estimate_parasitics -placement
  set others {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match $::input_registers $name]
        && ![string match u_axi_regfile.* $name] && ![string match *divider* $name]} {
      lappend others $inst
    }
  }
  set step [expr {max(1, [llength $others] / 400)}]
  set times {}
  for {set index 0} {$index < [llength $others]} {incr index $step} {
    set time [clock_arrival [get_pins [[lindex $others $index] getName]/CLK] clk_tx]
    if {$time != ""} {
      lappend times $time
    }
  }
  set aim [expr {[mean $times] - $::input_register_lead}]
  set now [mean [flop_arrivals $::input_registers clk_tx]]
  puts "input registers at [format %.1f $now] ps on the root mux, aim [format %.1f $aim] ps"

  # a cell at a time while the registers are more than half a cell short of the aim; a cell
  # that passes the aim by as much is taken again as the faster one, or taken out
  set added 0
  for {set index 0} {$index < 4 && $aim - $now > $::input_delay_window} {incr index} {
    set root [delay_tree_root $entry {} $::clock_root_delay_cell input_$index $root]
    incr added
    set now [mean [flop_arrivals $::input_registers clk_tx]]
    if {$now - $aim > $::input_delay_window} {
      [$root getInst] swapMaster [[ord::get_db] findMaster [lindex $::clock_root_fine_cell 0]]
      estimate_parasitics -placement
      set now [mean [flop_arrivals $::input_registers clk_tx]]
    }
    if {$now - $aim > $::input_delay_window} {
      remove_tree_root_delay $root
      incr added -1
      set now [mean [flop_arrivals $::input_registers clk_tx]]
      break
    }
  }
  puts "input registers at [format %.1f $now] ps behind $added delay cells, aim [format %.1f $aim] ps"
}

proc attach_clock_pins {} {
  set root_mux [[ord::get_db_block] findInst u_clock_generator.u_root_mux.u_mux]
  partition_branch [[$root_mux findITerm Y] getNet]
  route_partition_branch
  estimate_parasitics -placement


  set target [mean [flop_arrivals u_axi_regfile.* clk_cfg]]
  set tap [nearest_tap [tree_taps clk_cfg] [center_of [$::cfg_clock_port getBBox]] $target 10.0]
  if {$tap == ""} {
    set tap [list $::cfg_clock_net]
  }
  $::cfg_clock_buffer_input connect [lindex $tap 0]
  [$::cfg_clock_buffer_input getInst] setDoNotTouch 1
  puts "cfg_clk buffer on [plain_name [lindex $tap 0]], register file at [format %.1f $target] ps"
}

set clock_groups {
  {"clk_tx, every flop" * clk_tx}
  {"clk_tx, input register" u_input_port.* clk_tx}
  {"clk_tx, read registers" u_corner_turn.row_* clk_tx}
  {"clk_tx, config shadow" u_config_shadow.* clk_tx}
  {"clk_cfg, register file" u_axi_regfile.* clk_cfg}
}
set clock_macro_pins {
  {"clk_tx, SRAM clock pins" fakeram7_64x256 clk clk_tx}
  {"clk_tx, partition pins" dac_channel clk_tx clk_tx}
}

# the /2 divider, with the register file 40 ps ahead of the core clock registers: the tap is
# picked within 10 ps of its aim, and the divider adds its own delay behind it, so a level aim
# landed clk_cfg past its insertion limit
set divided_clocks {
  {u_clock_generator.cfg_divider* u_axi_regfile.* clk_cfg * clk_tx 40.0}
}
# release 2.1: the register file lands 10 ps ahead of the core clock registers, on a tap within
# 10 ps of that aim. At the entry (a shift of 53.6 ps inside the 60 ps window) it landed 91.8 ps
# ahead of the later core tree of release 2.0 at the crossing pairs (run r30)
if {$release_21} {
  set divided_clocks {
    {u_clock_generator.cfg_divider* u_axi_regfile.* clk_cfg * clk_tx 10.0}
  }
  set divided_clock_window 10.0
}

# routing: global route keeps a share of each layer for pin access and the router's detours
set routing_adjustments {
  {M2 0.5}
  {M3 0.3}
  {M4 0.2}
  {M5 0.2}
  {M6 0.2}
  {M7 0.2}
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
  # the AXI register file, the shaper input, the corner-turn control (its SRAMs and read data
  # registers left out) and config_shadow, and the read registers at the SRAMs' east edge
  set spare_regions {
    regfile u_axi_regfile.*
    input u_input_port.*
    control {u_corner_turn.* !u_corner_turn.row_data* !u_corner_turn.gen_set*}
    shadow u_config_shadow.*
    read u_corner_turn.row_*
  }
  set spare_channel_clusters 0
}

# the root clock mux stands at the clk_tx port, so that the trunk starts there, and is SLVT like
# the rest of the clock cells
proc place_clock_entry {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_clock_generator.u_root_mux.* [plain_name $inst]]} {
      lappend cells $inst
      set master [[$inst getMaster] getName]
      if {[string match *_ASAP7_75t_L $master]} {
        $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
      }
    }
  }
  move_cells_to $cells [center_of [[[ord::get_db_block] findBTerm clk_tx] getBBox]]
  detailed_placement
}
