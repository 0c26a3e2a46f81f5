# command lines of the project's own checks (mk/checks.mk); the timer and the simulator are named only here
CHECK_THREADS ?= 4
FLAT_THREADS ?= 8

# timer: flat timing and clock arrival, one corner a session
STA_CMD = laypnr -exit -no_splash -threads $(FLAT_THREADS)

# four-state simulator; a netlist runs with the cell models built from Liberty, without specify blocks
SIM_CMD = poppy sim --threads $(CHECK_THREADS) --seed 1
GATE_SIM_CMD = poppy sim --threads $(CHECK_THREADS) --seed 1 -nospecify

# two-state simulation of the testbench, as the sign-off bench check runs it
VERILATOR_BUILD_CMD = verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --output-split 20000 --output-split-cfuncs 500 -CFLAGS -O1

# cell models from the kit's Liberty files
MODEL_CMD = yosys -q

# the simulator for the load duty runs, which choose their own seeds
DUTY_SIM_CMD = poppy sim --threads $(CHECK_THREADS)
