[tasks]
survivor
limit_seven

[options]
mode prove
survivor: expect pass
limit_seven: expect fail

[engines]
abc pdr

[script]
read_slang dac_pkg.sv channel_input.sv channel_input_mutant.sv offset_limit_miter.sv --top offset_limit_miter
prep -flatten -top offset_limit_miter
setundef -zero -init

[files]
offset_limit_miter.sv
rtl/dac_pkg.sv
rtl/channel_input.sv
survivor: channel_input_mutant.sv mutants/channel_input_survivor.sv
limit_seven: channel_input_mutant.sv mutants/channel_input_limit_seven.sv
