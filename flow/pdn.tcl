source flow/common.tcl
open_stage 1_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: rails on the rows, straps from the level's settings
define_pdn_grid -name core -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $core_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $core_connects {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# macros join the straps that cross them
foreach grid $macro_grids {
  lassign $grid name cell halo layers
  define_pdn_grid -name $name -macro -cells $cell -halo $halo
  add_pdn_connect -grid $name -layers $layers
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
