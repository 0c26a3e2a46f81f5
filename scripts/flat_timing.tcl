source [file join [file dirname [info script]] flat_design.tcl]

set summary [open $flat_out/summary.txt w]
puts $summary "top_netlist $::env(FLAT_TOP_NETLIST)"
puts $summary "partition_netlist $::env(FLAT_PARTITION_NETLIST)"
puts $summary "parasitics $flat_parasitics"
puts $summary "clocks $::env(FLAT_CLOCKS)"
puts $summary "unclocked_registers [unclocked_registers]"
puts $summary "tied_clock_registers $::tied_clock_registers"
puts $summary "constraints $flat_sdc"
foreach clock [lsort [array names flat_references]] {
  puts $summary "reference_$clock $flat_references($clock)"
}

# whole design
foreach {kind delay} {setup max hold min} {
  puts $summary "${kind}_wns_ps [format %.1f [sta::worst_slack -$delay]]"
  puts $summary "${kind}_tns_ps [format %.1f [sta::total_negative_slack -$delay]]"
}

# register to register apart from port paths
proc worst_of {paths} {
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
foreach {kind delay} {setup max hold min} {
  set internal [find_timing_paths -from $register_clocks -to $register_data -path_delay $delay -group_path_count 1]
  set port [concat [find_timing_paths -from [all_inputs] -path_delay $delay -group_path_count 1] \
              [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1]]
  puts $summary "internal_${kind}_wns_ps [worst_of $internal]"
  puts $summary "port_${kind}_wns_ps [worst_of $port]"
}

# the assertion paths of the reset ports, which the timer finds only through the flops' clear arcs
set reset_paths [find_timing_paths -from [get_ports {tx_rst_n cfg_rst_n}] -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1]
puts $summary "reset_clear_arcs $::sta_preset_clear_arcs_enabled"
puts $summary "reset_endpoints [llength $reset_paths]"
puts $summary "reset_setup_wns_ps [worst_of $reset_paths]"
report_checks -from [get_ports {tx_rst_n cfg_rst_n}] -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -format end > $flat_out/reset_end.txt

# paths that enter or leave a partition copy
set boundary {}
foreach instance $flat_instances {
  set inputs [get_pins -of_objects [get_cells $instance] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
  lappend boundary $inputs $outputs
}
set boundary_pins [concat {*}$boundary]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary_pins -path_delay $delay -sort_by_slack -group_path_count 5]
  if {[llength $paths]} {
    set worst [lindex $paths 0]
    puts $summary "boundary_${kind}_wns_ps [format %.1f [get_property $worst slack]]"
    puts $summary "boundary_${kind}_path [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
  } else {
    puts $summary "boundary_${kind}_wns_ps none"
    puts $summary "boundary_${kind}_path none"
  }
  report_checks -through $boundary_pins -path_delay $delay -group_path_count 5 -format end > $flat_out/boundary_$kind.txt
  report_checks -through $boundary_pins -path_delay $delay -fields {slew cap} -digits 1 > $flat_out/boundary_${kind}_path.txt
}
report_checks -path_delay max -group_path_count 5 -format end > $flat_out/setup_end.txt
report_checks -path_delay min -group_path_count 5 -format end > $flat_out/hold_end.txt

# drivers without parasitics: a tie cell or a net without loads has no wire to extract
set unannotated 0
set excused 0
if {$flat_parasitics != "none"} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set listing [open $flat_out/annotation.txt w]
  puts $listing $text
  set reading 0
  foreach line [split $text \n] {
    if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
      set reading 1
      continue
    }
    if {[regexp {^Found} $line]} {
      set reading 0
      continue
    }
    set name [string trim $line]
    if {!$reading || $name == ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    set constant [expr {[llength [get_pins -quiet $name]] && ![llength [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]}]
    if {!$loads || $constant} {
      incr excused
      puts $listing "excused: $name ([expr {$loads ? "constant" : "no loads"}])"
    } else {
      incr unannotated
      puts $listing "unannotated: $name"
    }
  }
  close $listing
}
puts $summary "unannotated_drivers $unannotated"
puts $summary "unannotated_excused $excused"
puts $summary "complete 1"
close $summary
