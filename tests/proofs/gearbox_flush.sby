[tasks]
survivor
accept_in_discard

[options]
mode prove
survivor: expect pass
accept_in_discard: expect fail

[engines]
abc pdr

[script]
read_slang dac_pkg.sv kit_cells.sv clock_gate_cells.sv clock_mux.sv clock_gate.sv word_clock.sv gearbox.sv gearbox_mutant.sv gearbox_flush_miter.sv --top gearbox_flush_miter
# the gearbox's own assertions hold only for the input the corner-turn delivers
chformal -remove gearbox_flush_miter/u_reference.* gearbox_flush_miter/u_mutant.*
prep -top gearbox_flush_miter
# The word buffer gates become clock enables on clk_tx, so that the model keeps one clock. With
# multiclock every edge is a solver step, the state doubles and PDR did not finish in 40 minutes.
# The latch input while the clock is high is undefined and is dropped first, which leaves each
# enable as the gate latches it before the rising edge. A latch left over fails the run.
opt_expr -mux_undef
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
setundef -zero -init

[files]
tb/models/kit_cells.sv
tb/models/clock_gate_cells.sv
gearbox_flush_miter.sv
rtl/dac_pkg.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/word_clock.sv
rtl/gearbox.sv
survivor: gearbox_mutant.sv mutants/gearbox_survivor.sv
accept_in_discard: gearbox_mutant.sv mutants/gearbox_accept_in_discard.sv
