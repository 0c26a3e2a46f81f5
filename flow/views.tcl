set build $::env(BUILD)
set views $::env(VIEWS)
set corner $::env(CORNER)

# one corner a session, so that each view keeps its own clock-to-output
set libs [expr {$corner == "slow" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}]
foreach lib $libs {
  read_liberty $lib
}
read_db $build/6_place.odb
read_sdc $::env(VIEW_SDC)
source $::env(RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
