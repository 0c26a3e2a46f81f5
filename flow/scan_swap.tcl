source flow/common.tcl
open_stage 2_pdn

# every plain flop becomes the scan flop of its drive and flavour. The kit's scan_replace
# fails here, so each instance is rebuilt under its own name with its nets; scan enable and
# scan input stay open until the chains are stitched by location. Flops with an
# asynchronous reset (the reset synchronizers) have no scan twin and stay.
set block [ord::get_db_block]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend plain_flops [list $inst SDFH${drive}_$flavour]
  }
}

foreach flop $plain_flops {
  lassign $flop inst scan_cell
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_cell] $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
}
global_connect

set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* [[$inst getMaster] getName]]} {
    incr kept
  }
}
puts "scan swap: [llength $plain_flops] flops to SDFH, $kept sequential cells kept"

save_stage
