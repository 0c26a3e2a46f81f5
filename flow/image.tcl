read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros, pins and the routing blockages on M7; wiring left out
proc draw_layout {} {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 1000 $::env(IMAGE)
}

# the routed layout: signal wiring and cells, no heat map; the supply nets would hide the rest
proc draw_routed_layout {} {
  gui::fit
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -width 800 $::env(IMAGE)
}

gui::show [expr {[info exists ::env(ROUTED)] ? "draw_routed_layout" : "draw_layout"}] false
