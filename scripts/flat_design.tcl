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

set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) == "propagated"}]
read_sdc $::env(FLAT_SDC)

# the top's constraints see each partition as a timing view, so the word register clock of
# every copy is defined here as the partition's own constraints define it
if {$flat_mode == "func"} {
  foreach instance $flat_instances {
    set clock clk_dac_$instance
    create_generated_clock -name $clock -source [get_ports clk_tx] -edges {1 5 9} \
      [get_pins $instance/u_word_clock.u_clk_dac_mux.u_mux/Y]
    set_clock_uncertainty -setup [expr {0.03 * 4 * [get_property [get_clocks clk_tx] period]}] [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
  }
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# every register clock pin must see a clock, or the flat run times less than the design
proc unclocked_registers {} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
      incr count
      if {$count <= 5} {
        puts "unclocked register pin [get_full_name $pin]"
      }
    }
  }
  return $count
}
