source flow/common.tcl
source flow/pins.tcl
open_stage 5_scan_stitch

# every port that would meet logic gets a buffer of its own, and the level's hold-timed inputs
# a hold cell
buffer_logic_ports $port_buffer_cell
buffer_hold_ports $hold_buffered_ports $port_hold_cell

# legalize, then repair at the slow corner with the derates and uncertainty of the constraints
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# spare cells for later metal-only changes, in clusters beside the logic that such a change
# would touch; their inputs are tied, and no later step may use or move them
if {[info exists spares_at_place] && $spares_at_place} {
  source flow/spares.tcl
  set channel [open $build/6_place.spares.txt w]
  foreach spare [insert_spare_cells $level] {
    puts $channel "spare cluster [join $spare]"
  }
  close $channel
}
check_placement

# reports
estimate_parasitics -placement
report_stage $build/6_place.report.txt
report_design_area
report_cell_usage -verbose > $build/6_place.cells.txt
report_checks -path_delay max -group_path_count 5 > $build/6_place.setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_place.limits.txt
check_power_grid -net VDD
check_power_grid -net VSS

write_def $build/6_place.def
write_verilog $build/6_place.v
save_stage
