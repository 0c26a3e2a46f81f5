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
read_slang dac_pkg.sv kit_cells.sv clock_mux.sv word_clock.sv gearbox.sv gearbox_mutant.sv gearbox_flush_miter.sv --top gearbox_flush_miter
# the gearbox's own assertions hold only for the input the corner-turn delivers
chformal -remove gearbox_flush_miter/u_reference.* gearbox_flush_miter/u_mutant.*
prep -top gearbox_flush_miter
setundef -zero -init

[files]
tb/models/kit_cells.sv
gearbox_flush_miter.sv
rtl/dac_pkg.sv
rtl/clock_mux.sv
rtl/word_clock.sv
rtl/gearbox.sv
survivor: gearbox_mutant.sv mutants/gearbox_survivor.sv
accept_in_discard: gearbox_mutant.sv mutants/gearbox_accept_in_discard.sv
