source flow/common.tcl
source flow/pins.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_timing_views
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC)
set_wire_values

# outline
lassign [level_outline] die core
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $::env(TRACKS_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros, then taps in rows cut around them; short row pieces would get no tap
place_level_macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y -row_min_width 14

# pins and routing reservations
place_level_pins
add_level_blockages

report_design_area
save_stage
