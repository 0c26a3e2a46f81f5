source flow/common.tcl
source flow/pins.tcl
source flow/clocks.tcl
set ::clock_tree_built 1

# the changed layout in the functional mode, on extracted wires
open_stage 13_metal {slow fast}
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
read_budgets $::env(SDC)
report_stage $build/metal.report.txt
report_level_clocks $build/metal.clocks.txt
report_checks -path_delay max -group_path_count 5 -scene slow > $build/metal.setup.txt
report_checks -path_delay min -group_path_count 5 -scene slow > $build/metal.hold_slow.txt
report_checks -path_delay min -group_path_count 5 -scene fast > $build/metal.hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/metal.limits.txt

write_def $build/final.def
write_verilog $build/final.v

# the paths through the change's own nets
report_checks -path_delay max -through [get_nets metal_*] -group_path_count 4 -scene slow > $build/metal.new_setup.txt
report_checks -path_delay min -through [get_nets metal_*] -group_path_count 4 -scene fast > $build/metal.new_hold_fast.txt
report_checks -path_delay min -through [get_nets metal_*] -group_path_count 4 -scene slow > $build/metal.new_hold_slow.txt
