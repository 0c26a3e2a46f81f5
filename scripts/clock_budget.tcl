source [file join [file dirname [info script]] flat_design.tcl]

set dump [open $flat_out/arrivals.txt w]
puts $dump "parasitics $flat_parasitics"
puts $dump "clocks $::env(FLAT_CLOCKS)"

# launch clock path of each sink, late from the setup report and early from the hold report
foreach sink $::env(BUDGET_SINKS) {
  set pins [get_pins -quiet $sink]
  if {[llength $pins] != 1} {
    puts $dump "missing $sink"
    continue
  }
  if {![get_property $pins is_register_clock]} {
    puts $dump "not_register_clock $sink"
    continue
  }
  foreach delay {max min} {
    with_output_to_variable text \
      [list report_checks -from $pins -path_delay $delay -format full_clock_expanded -digits 2 -group_path_count 1]
    puts $dump "path $sink $delay"
    foreach line [split $text \n] {
      puts $dump "  $line"
    }
  }
}
puts $dump "complete 1"
close $dump
