source flow/common.tcl
open_stage 3_scan_swap

global_placement -timing_driven -density $placement_density

# constraints, macros and supplies that the placed design must meet
check_constraint_gaps $build/4_global_place.check_setup.txt
check_macros
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

estimate_parasitics -placement
report_stage $build/4_global_place.report.txt
write_def $build/4_global_place.def
save_stage
