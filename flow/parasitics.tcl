source flow/common.tcl
read_db $build/10_finish.odb

# the kit has one set of extraction rules, so the slow and fast files hold the same parasitics
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
foreach corner {slow fast} {
  write_spef $build/${level}_$corner.spef
}
