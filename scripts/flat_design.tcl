set flat_out $::env(FLAT_OUT)
set flat_mode $::env(FLAT_MODE)
set flat_instances $::env(FLAT_INSTANCES)
file mkdir $flat_out

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# the partition netlist defines the module that the top instantiates, so the hierarchy stays whole
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# parasitics of each level, the partition's once for every copy
set flat_parasitics none
if {$::env(FLAT_TOP_SPEF) != "none"} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $flat_instances {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  }
  set flat_parasitics "$::env(FLAT_TOP_SPEF) and $::env(FLAT_PARTITION_SPEF)"
}

# The top's sign-off times the partitions as macros, so its port budgets count from the mean clock
# arrival at the top's own registers. Flat, at_mean_arrival would also average over the partitions'
# flops and move every port budget by about 100 ps, so the constraints are read from a copy in which
# top_mean_arrival takes its place and picks the reference pin from the top's registers only.
proc top_mean_arrival {clock} {
  set found [get_clocks $clock]
  if {!$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set rise [sta::time_sta_ui [lindex [$found waveform] 0]]
  set latencies {}
  foreach pin [all_registers -rise_clock $found -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $::flat_instances} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $cell is_macro] || 1 in [lmap output $outputs {sta::is_clock $output}]} {
      continue
    }
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {$clock ni $clocks} {
      continue
    }
    if {[llength $clocks] > 1} {
      error "$name sees the clocks $clocks, so its $clock arrival can't be read alone"
    }
    dict set latencies $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $rise}]
  }
  if {![dict size $latencies]} {
    set ::flat_references($clock) "none 0 none"
    return [list -clock $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set ranked [lmap {name latency} $latencies {list [expr {abs($latency - $mean)}] $name}]
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  set ::flat_references($clock) [format "%.1f %d %s" $mean [dict size $latencies] $reference]
  return [list -clock $clock -reference_pin [get_pins $reference]]
}

set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) == "propagated"}]
set original [open $::env(FLAT_SDC)]
set constraints [read $original]
close $original
if {[regexp {\mmean_clock_arrival\M} $constraints]} {
  error "$::env(FLAT_SDC) reads mean_clock_arrival, which the flat run does not count from the top's registers"
}
regsub -all {\mat_mean_arrival\M} $constraints top_mean_arrival constraints
set flat_sdc $flat_out/[file tail $::env(FLAT_SDC)]
set copy [open $flat_sdc w]
puts -nonewline $copy $constraints
close $copy
array set flat_references {}
read_sdc $flat_sdc

# the top's constraints see each partition as a timing view, so the word register clock of
# every copy is defined here as the partition's own constraints define it
if {$flat_mode == "func"} {
  foreach instance $flat_instances {
    set clock clk_dac_$instance
    create_generated_clock -name $clock -source [get_ports clk_tx] -edges {1 5 9} \
      [get_pins $instance/u_word_clock.u_clk_dac_mux.u_mux/Y]
    set_clock_uncertainty -setup [expr {0.03 * 4 * [get_property [get_clocks clk_tx] period]}] [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
    # the partition's own exception: its staging registers never load at a word clock edge or
    # at the core edge after one, so their hold into the word register counts two core cycles on
    set_multicycle_path -hold 2 -start -from [get_cells $instance/*u_skew_delay_line.staged*] \
      -to [get_cells $instance/u_word_register.word*]
  }
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# every register clock pin must see a clock, or the flat run times less than the design; a
# spare flop, whose clock pin a tie cell holds, is counted apart
proc tied_clock {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

proc unclocked_registers {} {
  set count 0
  set ::tied_clock_registers 0
  foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
      if {[tied_clock $pin]} {
        incr ::tied_clock_registers
        continue
      }
      incr count
      if {$count <= 5} {
        puts "unclocked register pin [get_full_name $pin]"
      }
    }
  }
  return $count
}
