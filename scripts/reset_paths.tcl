# every endpoint that an asynchronous reset port reaches, searched by the timer through the clear and
# preset arcs of the flops, with no constraint read: one line a port and one an endpoint
foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(RESET_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(RESET_TOP)
set ::sta_preset_clear_arcs_enabled 1
if {!$::sta_preset_clear_arcs_enabled} {
  error "the timer does not search through clear arcs"
}

foreach port $::env(RESET_PORTS) {
  set ports [get_ports -quiet $port]
  if {[llength $ports] != 1} {
    error "the design has no port $port"
  }
  set paths [find_timing_paths -from $ports -unconstrained -path_delay max \
               -group_path_count 1000000 -endpoint_path_count 1]
  puts "reset-port $port [llength $paths]"
  foreach path $paths {
    set pin [$path pin]
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      puts "reset-endpoint $port port $name"
    } else {
      puts "reset-endpoint $port [get_property [get_cells -of_objects $pin] ref_name] $name"
    }
  }
}
puts "reset-done"
