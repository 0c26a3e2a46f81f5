[tasks]
survivor
misplaced_issue

[options]
mode prove
multiclock on
survivor: expect pass
misplaced_issue: expect fail

[engines]
abc pdr

[script]
read_slang kit_cells.sv clock_mux.sv reset_sync.sv word_clock.sv clock_generator.sv clock_generator_mutant.sv resync_pending_miter.sv --top resync_pending_miter
prep -top resync_pending_miter
setundef -zero -init

[files]
tb/models/kit_cells.sv
resync_pending_miter.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/word_clock.sv
rtl/clock_generator.sv
survivor: clock_generator_mutant.sv mutants/clock_generator_survivor.sv
misplaced_issue: clock_generator_mutant.sv mutants/clock_generator_misplaced_issue.sv
