source flow/common.tcl
open_stage 6_place

# a trial global route on the placed design, for congestion only; nothing is saved
global_route -allow_congestion -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $build/congestion.report.txt
report_checks -path_delay max -group_path_count 3 > $build/congestion.setup.txt
