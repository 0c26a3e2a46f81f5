source flow/common.tcl
set ::clock_tree_built 1
open_stage 9_route

# hand-off: layout and netlist as routed and filled
write_def $build/final.def
write_verilog $build/final.v
save_stage
