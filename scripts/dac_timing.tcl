source flow/common.tcl
set corner $::env(CORNER)
set channels {0 1 2 3}

# one corner a session: the partitions by their timing view, the top's wires from its extraction
read_timing_views $corner
read_db $::env(DAC_DATABASE)
read_sdc $::env(DAC_CONSTRAINTS)
read_spef $::env(DAC_PARASITICS)
set_propagated_clock [all_clocks]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Each bit's change is taken from its worst path end: the data arrival against the arrival of
# the forwarded clock at its pin, with the common clock path credited. The setup check captures
# at the edge three core cycles after launch, so the edge that the change follows is one word
# clock period before it; the hold check's launch follows its capture edge directly.
proc dac_window {channel} {
  set clock_name clk_dac$channel
  set clock [get_clocks -quiet $clock_name]
  if {$clock == ""} {
    error "no clock $clock_name"
  }
  set period [get_property $clock period]
  set ports [get_ports -quiet dac${channel}_data*]
  if {![llength $ports]} {
    error "no ports dac${channel}_data"
  }
  set result [dict create channel $channel period $period bits [llength $ports]]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count [expr {2 * [llength $ports]}] \
                -endpoint_path_count 1]
    if {[llength $ends] != [llength $ports]} {
      error "$clock_name: [llength $ends] of [llength $ports] bits of dac${channel}_data have a $check check"
    }
    set worst ""
    foreach end $ends {
      set bit [get_full_name [get_property $end endpoint]]
      if {![$end is_output_delay] || [get_full_name [$end target_clk]] != $clock_name} {
        error "$bit: the $check check is not an output delay against $clock_name"
      }
      set arrival [ps [$end data_arrival_time]]
      set edge [expr {[ps [$end target_clk_arrival]] + [ps [$end crpr]]}]
      set slack [get_property $end slack]
      set external [ps [$end margin]]
      if {$check == "setup"} {
        set change [expr {$arrival - ($edge - $period)}]
        set limit [expr {$period - $external}]
        set margin [expr {$limit - $change}]
        set uncertainty [expr {$edge - $external - [ps [$end data_required_time]]}]
        set worse [expr {$worst == "" || $change > [dict get $worst change]}]
      } else {
        set change [expr {$arrival - $edge}]
        set limit $external
        set margin [expr {$change - $limit}]
        set uncertainty [expr {[ps [$end data_required_time]] - $edge - $external}]
        set worse [expr {$worst == "" || $change < [dict get $worst change]}]
      }
      if {$worse} {
        set worst [dict create change $change bit $bit limit $limit margin $margin slack $slack uncertainty $uncertainty]
      }
    }
    dict for {key value} $worst {
      dict set result ${check}_$key $value
    }
  }
  return $result
}

set windows {}
foreach channel $channels {
  lappend windows [dac_window $channel]
}

set record [open $::env(DAC_RECORD).new w]
puts $record "corner $corner"
puts $record "database $::env(DAC_DATABASE)"
puts $record "parasitics $::env(DAC_PARASITICS)"
puts $record "constraints $::env(DAC_CONSTRAINTS)"
puts $record "partition_view [lsearch -all -inline [concat $::env(MACRO_LIBS_[string toupper $corner])] *dac_channel*]"
puts "DAC window at the $corner corner, ps after the rising edge of dac<n>_clk at its pin"
puts [format "%-8s %9s %9s %12s %12s %11s %11s" channel earliest latest hold_margin setup_margin hold_slack setup_slack]
foreach window $windows {
  set fields {}
  foreach key {channel bits period hold_limit setup_limit hold_change hold_bit setup_change setup_bit hold_margin
               setup_margin hold_slack setup_slack hold_uncertainty setup_uncertainty} {
    set value [dict get $window $key]
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    lappend fields $key=$value
  }
  puts $record "window [join $fields]"
  puts [format "%-8s %9.1f %9.1f %12.1f %12.1f %11.1f %11.1f" [dict get $window channel] [dict get $window hold_change] \
    [dict get $window setup_change] [dict get $window hold_margin] [dict get $window setup_margin] \
    [dict get $window hold_slack] [dict get $window setup_slack]]
}

# the chip-level constraints, read around the partitions with the top ports as the retimer's pins,
# must give the slack that the top's own constraints give
if {[info exists ::env(DAC_ROUTE_CONSTRAINTS)]} {
  foreach channel $channels {
    unset_output_delay -clock clk_dac$channel [get_ports dac${channel}_data*]
    delete_clock [get_clocks clk_dac$channel]
    set dac_clock_source($channel) [get_pins u_channel$channel/clk_tx]
    set dac_forwarded_clock($channel) [get_pins u_channel$channel/dac_clk]
    set dac_clock_pin($channel) [get_ports dac${channel}_clk]
    set dac_data_pins($channel) [get_ports dac${channel}_data*]
  }
  set dac_master_clock clk_tx
  source $::env(DAC_ROUTE_CONSTRAINTS)
  foreach window $windows {
    set channel [dict get $window channel]
    foreach {check delay} {setup max hold min} {
      set end [find_timing_paths -to $dac_data_pins($channel) -path_delay $delay -group_path_count 1]
      if {![llength $end]} {
        error "the route constraints leave dac${channel}_data without a $check check"
      }
      set slack [get_property $end slack]
      set expected [dict get $window ${check}_slack]
      puts $record "route_constraints channel $channel check $check slack [format %.2f $slack] expected [format %.2f $expected]"
      if {abs($slack - $expected) > 0.05} {
        error "the route constraints give dac${channel}_data a $check slack of $slack ps, the top's own constraints $expected ps"
      }
    }
  }
  puts "route constraints: the same slack as the top's own constraints on every channel"
}

puts $record "complete"
close $record
file rename -force $::env(DAC_RECORD).new $::env(DAC_RECORD)
