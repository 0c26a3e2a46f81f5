source flow/common.tcl
source flow/pins.tcl
source flow/clocks.tcl
set ::clock_tree_built 1

# the changed layout in the functional mode, on extracted wires; its views come from the rules
# of the level's own flow
open_stage 12_eco_hold {slow fast}
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
read_budgets $::env(SDC)
report_stage $build/eco.report.txt
report_level_clocks $build/eco.clocks.txt
report_checks -path_delay max -group_path_count 5 -scene slow > $build/eco.setup.txt
report_checks -path_delay min -group_path_count 5 -scene slow > $build/eco.hold_slow.txt
report_checks -path_delay min -group_path_count 5 -scene fast > $build/eco.hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco.limits.txt

write_def $build/final.def
write_verilog $build/final.v
