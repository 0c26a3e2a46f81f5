[tasks]
rtl
three_edges
early_stage

[options]
mode prove
depth 8
rtl: expect pass
three_edges: expect fail
early_stage: expect fail

[engines]
smtbmc yices

[script]
rtl: read_slang kit_cells.sv clock_mux.sv word_clock.sv staging_hold_check.sv --top staging_hold_check
three_edges: read_slang -D THREE_EDGES kit_cells.sv clock_mux.sv word_clock.sv staging_hold_check.sv --top staging_hold_check
early_stage: read_slang kit_cells.sv clock_mux.sv word_clock.sv staging_hold_check.sv --top staging_hold_check
prep -flatten -top staging_hold_check

[files]
tb/models/kit_cells.sv
staging_hold_check.sv
rtl/clock_mux.sv
rtl: word_clock.sv rtl/word_clock.sv
three_edges: word_clock.sv rtl/word_clock.sv
early_stage: word_clock.sv mutants/word_clock_early_stage.sv
