[tasks]
rtl
reach
three_edges
early_stage
open_gate

[options]
~reach: mode prove
reach: mode cover
# the gate's latch and the gated staging registers act between core edges, so every clock
# edge is a solver step here
multiclock on
reach: depth 24
rtl: expect pass
reach: expect pass
three_edges: expect fail
early_stage: expect fail
open_gate: expect fail

[engines]
~reach: abc pdr
reach: smtbmc yices

[script]
read_verilog -formal previous_step.sv
~three_edges: read_slang dac_pkg.sv kit_cells.sv clock_gate_cells.sv clock_mux.sv clock_gate.sv word_clock.sv skew_delay_line.sv staging_hold_check.sv --top staging_hold_check
three_edges: read_slang -D THREE_EDGES dac_pkg.sv kit_cells.sv clock_gate_cells.sv clock_mux.sv clock_gate.sv word_clock.sv skew_delay_line.sv staging_hold_check.sv --top staging_hold_check
prep -flatten -top staging_hold_check

[files]
tb/models/kit_cells.sv
tb/models/clock_gate_cells.sv
previous_step.sv
staging_hold_check.sv
rtl/dac_pkg.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
~early_stage: word_clock.sv rtl/word_clock.sv
early_stage: word_clock.sv mutants/word_clock_early_stage.sv
~open_gate: skew_delay_line.sv rtl/skew_delay_line.sv
open_gate: skew_delay_line.sv mutants/skew_delay_line_open_gate.sv
