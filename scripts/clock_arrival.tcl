source [file join [file dirname [info script]] flat_design.tcl]

set dump [open $flat_out/arrivals.txt w]
puts $dump "top_netlist $::env(FLAT_TOP_NETLIST)"
puts $dump "partition_netlist $::env(FLAT_PARTITION_NETLIST)"
puts $dump "parasitics $flat_parasitics"
puts $dump "clocks $::env(FLAT_CLOCKS)"
puts $dump "unclocked_registers [unclocked_registers]"
puts $dump "tied_clock_registers $::tied_clock_registers"

proc first_rise {clock} {
  return [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

# flops only: macros are left out, and so are the dividers, which drive the clock input
# of a clock mux (cell u_mux of each clock_mux) and are no sinks of the tree
set dividers {}
foreach mux [get_cells -hierarchical *u_mux] {
  foreach cell [get_fanin -to [get_pins -of_objects $mux -filter "direction == input"] -only_cells -levels 3] {
    if {$cell != "" && [get_property $cell is_sequential] && ![get_property $cell is_macro]} {
      dict set dividers [get_full_name $cell] 1
    }
  }
}
set skipped_dividers 0
set sinks 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {[dict exists $dividers [get_full_name $cell]]} {
    incr skipped_dividers
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks] && [tied_clock $pin]} {
    continue
  }
  if {[llength $clocks] != 1} {
    puts $dump "sink_clocks [get_full_name $pin] [llength $clocks]"
    continue
  }
  set rise [first_rise $clocks]
  set early [expr {[get_property $pin arrival_min_rise] - $rise}]
  set late [expr {[get_property $pin arrival_max_rise] - $rise}]
  puts $dump "sink [get_full_name $pin] [get_full_name $clocks] [format %.2f $early] [format %.2f $late]"
  incr sinks
}
puts $dump "dividers_left_out $skipped_dividers"
puts $dump "sinks $sinks"

# the launch and capture flops of every path between two clocks: endpoints from the
# timer's paths, and every flop in each endpoint's fan-in that runs on the launch clock;
# paths that end at ports are port budgets, not flop pairs
proc clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

set crossing_clocks [get_clocks {clk_tx clk_cfg clk_dac_*}]
foreach launch $crossing_clocks {
  foreach capture $crossing_clocks {
    if {$launch == $capture} {
      continue
    }
    set paths [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      if {[llength [get_ports -quiet [get_full_name $endpoint]]]} {
        continue
      }
      set capture_pin [clock_pin $endpoint]
      if {$capture_pin == ""} {
        puts $dump "pair_endpoint_without_clock_pin [get_full_name $endpoint]"
        continue
      }
      foreach launch_pin [get_fanin -to $endpoint -startpoints_only] {
        if {[get_property $launch_pin direction] != "input" || ![get_property $launch_pin is_register_clock]
            || [lsearch -exact [get_full_name [get_property $launch_pin clocks]] [get_full_name $launch]] < 0} {
          continue
        }
        puts $dump "pair [get_full_name $launch] [get_full_name $capture] [get_full_name $launch_pin] [get_full_name $capture_pin]"
      }
    }
  }
}

# forwarded word clocks at the top ports, after the edge of the clock defined on each
foreach port [get_ports dac*_clk] {
  set rise ""
  foreach clock [all_clocks] {
    if {[get_full_name [get_property $clock sources]] == [get_full_name $port]} {
      set rise [first_rise $clock]
    }
  }
  if {$rise == ""} {
    error "no clock is defined on [get_full_name $port]"
  }
  set early [expr {[get_property $port arrival_min_rise] - $rise}]
  set late [expr {[get_property $port arrival_max_rise] - $rise}]
  puts $dump "port [get_full_name $port] [format %.2f $early] [format %.2f $late]"
}
puts $dump "complete 1"
close $dump
