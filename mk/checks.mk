include tools/checks_tools.mk

# the project's own checks of the specification's targets that the sign-off command does not
# measure; each keeps its report in build/checks/NAME, and each has a self-test on a bad input
PYTHON ?= python3
CHECKS_ROOT := $(BUILD_ROOT)/checks
RUN_CHECK := scripts/run_check.sh $(CHECKS_ROOT)
EXPECT_FAILURE := scripts/expect_failure.sh
CHECK_CASES := tests/cases/checks

# databases: the final ones unless a stage is named, such as CHECK_STAGE=6_place
CHECK_STAGE ?= final
PARTITION_STAGE ?= $(CHECK_STAGE)
TOP_STAGE ?= $(CHECK_STAGE)
PARTITION_BUILD := $(BUILD_ROOT)/$(PARTITION)
TOP_BUILD := $(BUILD_ROOT)/$(TOP)
PARTITION_NETLIST ?= $(PARTITION_BUILD)/$(PARTITION_STAGE).v
TOP_NETLIST ?= $(TOP_BUILD)/$(TOP_STAGE).v
PARTITION_DEF ?= $(PARTITION_BUILD)/$(PARTITION_STAGE).def
TOP_DEF ?= $(TOP_BUILD)/$(TOP_STAGE).def
PARTITION_CHAINS ?= $(PARTITION_BUILD)/scan_chains.txt
TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.txt
PARTITION_INSTANCES := u_channel0 u_channel1 u_channel2 u_channel3

# extracted parasitics of each level, {corner} being slow or fast; none times ideal wires
PARTITION_SPEF ?= $(VIEWS)/$(PARTITION)_{corner}.spef
TOP_SPEF ?= $(TOP_BUILD)/$(TOP)_{corner}.spef
CHECK_CLOCKS ?= propagated

CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(VIEWS)/$(PARTITION).lef
KIT_MODELS := tb/models/kit_cells.sv tb/models/clock_gate_cells.sv tb/models/fakeram7_64x256.sv
CELL_MODELS := $(CHECKS_ROOT)/models/cells.v

# releases 2.1 and 2.2 hold their routed clk_tx distribution to margins of their own inside the
# specification's limits: 15 ps on the spread across the levels and at the crossing pairs, and on the
# top's insertion
ifneq ($(filter 2-2.1 2-2.2,$(RELEASE_LINE)-$(RELEASE)),)
CLOCK_MARGINS := --target hierarchy_skew_ps=85 --target crossing_skew_ps=85 --target clk_tx_top_insertion_ps=335
endif

OWN_CHECKS := check-flat-timing check-clock-skew check-insertion-delay check-word-clocks check-slvt-share \
              check-partition-area check-dividers check-scan-shift check-reset-x check-reset-paths check-pin-order
ifneq ($(filter 2-2.1 2-2.2,$(RELEASE_LINE)-$(RELEASE)),)
OWN_CHECKS += check-spares
endif
OWN_SELFTESTS := $(addsuffix -selftest,$(OWN_CHECKS))

.PHONY: checks checks-selftest $(OWN_CHECKS) $(OWN_SELFTESTS) clock-arrival spare-map check-spares check-spares-selftest

# every check runs; the summary fails when any did not pass
checks:
	@rm -f $(addsuffix /result,$(addprefix $(CHECKS_ROOT)/,$(OWN_CHECKS) clock-arrival))
	-@$(MAKE) --no-print-directory -k $(OWN_CHECKS)
	@failed=0; \
	for check in clock-arrival $(OWN_CHECKS); do \
	  result="not-run -"; \
	  if [ -f $(CHECKS_ROOT)/$$check/result ]; then result=$$(cat $(CHECKS_ROOT)/$$check/result); fi; \
	  set -- $$result; \
	  printf '%-24s %-8s %6s s\n' $$check $$1 $$2; \
	  if [ $$1 != pass ]; then failed=$$((failed + 1)); fi; \
	done; \
	test $$failed = 0

checks-selftest:
	$(MAKE) --no-print-directory -k $(OWN_SELFTESTS)

# flat timing across the levels: both modes, setup at the slow corner, hold at both
FLAT_ARGUMENTS = --sta "$(STA_CMD)" --top $(TOP) --top-netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST) \
  --instances $(PARTITION_INSTANCES) --top-spef "$(TOP_SPEF)" --partition-spef "$(PARTITION_SPEF)" \
  --slow-libs $(LIBS_SLOW) $(SRAM_LIB) --fast-libs $(LIBS_FAST) $(SRAM_LIB) \
  --lefs $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --sdc 'constraints/$(TOP).{mode}.sdc' --clocks $(CHECK_CLOCKS)

check-flat-timing:
	@$(RUN_CHECK) $@ $(PYTHON) scripts/flat_timing.py $(FLAT_ARGUMENTS) --out $(CHECKS_ROOT)/$@

# a slack of 2 ns can't be met in the functional mode at the slow corner; the port budgets must
# count from a top register (one level of hierarchy in its pin name), never a partition flop
check-flat-timing-selftest:
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/report.txt "ps below 2000 ps" \
	  $(PYTHON) scripts/flat_timing.py $(FLAT_ARGUMENTS) --sessions func_slow --target setup_slack_ps=2000 \
	  --out $(CHECKS_ROOT)/$@
	@grep -E -q "port budgets on clk_tx count from [^/ ]+/[^/ ]+, nearest" $(CHECKS_ROOT)/$@/report.txt \
	  || { echo "the port budgets of the case do not count from a top register"; exit 1; }

# clock arrival at every flop, crossing pair and word clock port, one session a corner
CLOCK_RECORDS := $(CHECKS_ROOT)/clock-arrival/slow.txt $(CHECKS_ROOT)/clock-arrival/fast.txt

clock-arrival:
	@$(RUN_CHECK) $@ $(PYTHON) scripts/clock_measure.py $(FLAT_ARGUMENTS) --out $(CHECKS_ROOT)/$@

check-clock-skew: clock-arrival
	@$(RUN_CHECK) $@ $(PYTHON) scripts/clock_checks.py --check skew --instances $(PARTITION_INSTANCES) $(CLOCK_MARGINS) \
	  --record slow=$(CHECKS_ROOT)/clock-arrival/slow.txt fast=$(CHECKS_ROOT)/clock-arrival/fast.txt

# insertion delay is judged at the slow corner, where the tree's landing points are planned
check-insertion-delay: clock-arrival
	@$(RUN_CHECK) $@ $(PYTHON) scripts/clock_checks.py --check insertion --instances $(PARTITION_INSTANCES) $(CLOCK_MARGINS) \
	  --record slow=$(CHECKS_ROOT)/clock-arrival/slow.txt

check-word-clocks: clock-arrival
	@$(RUN_CHECK) $@ $(PYTHON) scripts/clock_checks.py --check word_clocks --instances $(PARTITION_INSTANCES) \
	  --record slow=$(CHECKS_ROOT)/clock-arrival/slow.txt fast=$(CHECKS_ROOT)/clock-arrival/fast.txt

# the clk_tx latency budget, stage by stage from the port, of chosen registers of the arrival
# record: the latest and earliest top registers, the latest gated and earliest free partition
# registers, an input register, a config_shadow register and the register file, at both corners
.PHONY: clock-budget clock-budget-selftest
clock-budget: clock-arrival
	@$(RUN_CHECK) $@ $(PYTHON) scripts/clock_budget.py $(FLAT_ARGUMENTS) \
	  --record slow=$(CHECKS_ROOT)/clock-arrival/slow.txt fast=$(CHECKS_ROOT)/clock-arrival/fast.txt --out $(CHECKS_ROOT)/$@

# a record that names a register which the design does not hold
clock-budget-selftest: clock-arrival
	@mkdir -p $(CHECKS_ROOT)/$@
	sed 's|^sinks |sink u_corner_turn.no_such_register/CLK clk_tx 300.00 400.00\nsinks |' \
	  $(CHECKS_ROOT)/clock-arrival/slow.txt > $(CHECKS_ROOT)/$@/slow.txt
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/report.txt "the design has no pin u_corner_turn.no_such_register/CLK" \
	  $(PYTHON) scripts/clock_budget.py $(FLAT_ARGUMENTS) \
	  --record slow=$(CHECKS_ROOT)/$@/slow.txt fast=$(CHECKS_ROOT)/clock-arrival/fast.txt --out $(CHECKS_ROOT)/$@

CLOCK_CASE := --instances u_channel0 u_channel1 --record slow=$(CHECK_CASES)/clocks/arrivals.txt

check-clock-skew-selftest:
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/report.txt "u_channel1 clk_tx skew 90.0 ps above 80 ps" \
	  $(PYTHON) scripts/clock_checks.py --check skew $(CLOCK_CASE)
	@grep -F -q "crossing pair u_config_shadow.offset/CLK to u_channel0/u_word_register.word/CLK" $(CHECKS_ROOT)/$@/report.txt \
	  && grep -F -q "no crossing flop pair from clk_tx to clk_cfg" $(CHECKS_ROOT)/$@/report.txt \
	  || { echo "the crossing faults of the case are missing"; exit 1; }
	@grep -F -q "1 register clock pins see no clock" $(CHECKS_ROOT)/$@/report.txt \
	  && grep -F -q "2 spare flops with a tied clock left out" $(CHECKS_ROOT)/$@/report.txt \
	  || { echo "the case's unclocked register or its tied spare flops are not reported"; exit 1; }

check-insertion-delay-selftest:
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/report.txt "clk_dac flops insertion delay 720.0 ps above 714 ps" \
	  $(PYTHON) scripts/clock_checks.py --check insertion $(CLOCK_CASE)

check-word-clocks-selftest:
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/report.txt "word clock spread (late) 60.0 ps above 50 ps" \
	  $(PYTHON) scripts/clock_checks.py --check word_clocks --instances u_channel0 u_channel1 u_channel2 u_channel3 \
	  --record slow=$(CHECK_CASES)/clocks/arrivals.txt

# release 2.1's spare cells: the spare map, the counts by cluster against release 1.2's (45 in the
# partition, 105 at the top), the kinds in each cluster, the ties and the reach from the anchor
SPARE_LEVELS = $(PARTITION)=$(PARTITION_DEF)=$(PARTITION_BUILD)/6_place.spares.txt=45 \
               $(TOP)=$(TOP_DEF)=$(TOP_BUILD)/6_place.spares.txt=105

spare-map check-spares:
	@$(RUN_CHECK) check-spares $(PYTHON) scripts/spare_map.py $(addprefix --level ,$(SPARE_LEVELS)) --lef $(CELL_LEFS) \
	  --map $(CHECKS_ROOT)/check-spares/spare_map.txt

check-spares-selftest:
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/report.txt "cluster west: 1 spare inputs off the tie net (spare_west_SDFHx1_0/CLK)" \
	  $(PYTHON) scripts/spare_map.py --level case=$(CHECK_CASES)/spares/bad.def=$(CHECK_CASES)/spares/anchors.txt=6 \
	  --lef $(CELL_LEFS) --map $(CHECKS_ROOT)/$@/spare_map.txt
	@grep -F -q "cluster east of the placement has no cell" $(CHECKS_ROOT)/$@/report.txt \
	  && grep -F -q "reaches 30.0 um from its anchor" $(CHECKS_ROOT)/$@/report.txt \
	  && grep -F -q "5 spare cells, fewer than 6" $(CHECKS_ROOT)/$@/report.txt \
	  || { echo "the faults of the spare case are missing"; exit 1; }

# SLVT share of the standard cells of each level's netlist
check-slvt-share:
	@$(RUN_CHECK) $@ $(PYTHON) scripts/slvt_share.py --lef $(CHECK_LEFS) \
	  --level $(PARTITION)=$(PARTITION_NETLIST) --level $(TOP)=$(TOP_NETLIST)

check-slvt-share-selftest:
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/report.txt "SLVT share 50.0% above the limit of 35%" \
	  $(PYTHON) scripts/slvt_share.py --lef $(CELL_LEFS) --level slvt_heavy=$(CHECK_CASES)/slvt_share/netlist.v

# utilization of the placed partition, and the channels between the partitions at the top
check-partition-area:
	@$(RUN_CHECK) $@ $(PYTHON) scripts/partition_area.py --partition-def $(PARTITION_DEF) --top-def $(TOP_DEF) \
	  --lef $(CHECK_LEFS) --partition $(PARTITION) --instances 4

check-partition-area-selftest:
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/report.txt "partition utilization 68.8% above the limit of 56%" \
	  $(PYTHON) scripts/partition_area.py --partition-def $(CHECK_CASES)/partition_area/partition.def \
	  --top-def $(CHECK_CASES)/partition_area/top.def --lef $(TECH_LEF) $(CELL_LEFS) $(CHECK_CASES)/partition_area/partition.lef
	@grep -F -q "channel between u_channel1 and u_channel2 is 14.040 um wide" $(CHECKS_ROOT)/$@/report.txt \
	  || { echo "the channel fault of the case is missing"; exit 1; }

# reset paths: with the timer searching through the clear arcs, each reset port of the top reaches
# only its synchronizers (their clear pins, and the second stage's input through the first stage's
# clear arc), the one ordinary flop behind each, and for cfg_rst_n the AXI ready and valid outputs
# and bit 1 of the response codes through the register file's output gates (the specification,
# Resets and modes); no other register input
RESET_SYNC_PINS = u_clock_generator.u_$(1)_sync.stage*_n*/RESETN u_clock_generator.u_$(1)_sync.stage2_n*/D
RESET_GATED_OUTPUTS := axi_awready axi_wready axi_bvalid axi_arready axi_rvalid axi_bresp[1] axi_rresp[1]
RESET_PATH_RULES = $(foreach pin,$(call RESET_SYNC_PINS,tx_reset) u_clock_generator.tx_reset$$*/D,--allow 'tx_rst_n=$(pin)') \
  $(foreach pin,$(call RESET_SYNC_PINS,cfg_reset) $(call RESET_SYNC_PINS,cfg_reset_tx) u_clock_generator.cfg_reset$$*/D \
    u_clock_generator.cfg_reset_tx$$*/D $(RESET_GATED_OUTPUTS),--allow 'cfg_rst_n=$(pin)') \
  --expect 'tx_rst_n=u_clock_generator.tx_reset$$*/D' \
  $(foreach pin,u_clock_generator.cfg_reset$$*/D u_clock_generator.cfg_reset_tx$$*/D $(RESET_GATED_OUTPUTS),--expect 'cfg_rst_n=$(pin)')

check-reset-paths:
	@$(RUN_CHECK) $@ $(PYTHON) scripts/reset_paths.py --sta "$(STA_CMD)" --top $(TOP) --netlists $(TOP_NETLIST) \
	  --libs $(LIBS_SLOW) $(SRAM_LIB) $(VIEWS)/$(PARTITION)_slow.lib --ports tx_rst_n cfg_rst_n $(RESET_PATH_RULES) \
	  --out $(CHECKS_ROOT)/$@

# the case: a register file whose write enable takes the gated ready, as release 2.1's did, so that
# cfg_rst_n reaches a setting register's input through the synchronizer's clear arc
check-reset-paths-selftest:
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/report.txt \
	  "cfg_rst_n reaches setting_reg/D (DFFHQNx1_ASAP7_75t_L), a register input outside its synchronizers" \
	  $(PYTHON) scripts/reset_paths.py --sta "$(STA_CMD)" --top reset_case --netlists $(CHECK_CASES)/reset_paths/netlist.v \
	  --libs $(LIBS_SLOW) --ports cfg_rst_n --allow 'cfg_rst_n=sync_stage*/RESETN' --allow 'cfg_rst_n=sync_stage2/D' \
	  --allow 'cfg_rst_n=reset_reg/D' --allow 'cfg_rst_n=ready' --expect 'cfg_rst_n=reset_reg/D' --expect 'cfg_rst_n=ready' \
	  --out $(CHECKS_ROOT)/$@

# divider phases: the top testbench's divider run, four-state in the simulator and two-state in Verilator
SIM_RTL_FILES ?= $(RTL_FILES)
ifeq ($(RELEASE_LINE),1)
TOP_BENCH ?= $(RELEASE_ROOT)/1.1/tb/dac_serializer_tb.sv
else
TOP_BENCH ?= tb/dac_serializer_tb.sv
endif
DIVIDER_FILES = $(SIM_RTL_FILES) $(KIT_MODELS) $(TOP_BENCH)
DIVIDER_VERILATOR := $(CHECKS_ROOT)/verilator/Vdac_serializer_tb
BENCH_ARGUMENTS := --pass-text "BENCH PASS" --fail-text "BENCH FAIL" --timeout 600

$(DIVIDER_VERILATOR): $(DIVIDER_FILES) tools/checks_tools.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR_BUILD_CMD) --top-module dac_serializer_tb -Mdir $(@D) $(DIVIDER_FILES) > $(CHECKS_ROOT)/verilator.log 2>&1 \
	  || { tail -20 $(CHECKS_ROOT)/verilator.log; exit 1; }

check-dividers: $(DIVIDER_VERILATOR)
	@$(RUN_CHECK) $@ sh -c '\
	  CHECK_NAME=dividers $(PYTHON) scripts/run_sim.py --name "dividers, four-state" $(BENCH_ARGUMENTS) \
	    --log $(CHECKS_ROOT)/$@/four_state.log --file-list $(CHECKS_ROOT)/$@/files.f --files $(DIVIDER_FILES) \
	    -- $(SIM_CMD) -f $(CHECKS_ROOT)/$@/files.f --top dac_serializer_tb +test=dividers; four_state=$$?; \
	  CHECK_NAME=dividers $(PYTHON) scripts/run_sim.py --name "dividers, Verilator" $(BENCH_ARGUMENTS) \
	    --log $(CHECKS_ROOT)/$@/verilator.log -- $(DIVIDER_VERILATOR) +test=dividers; two_state=$$?; \
	  test $$four_state = 0 -a $$two_state = 0'

# a partition counter loaded one phase late puts every word clock out of phase with the top,
# in both simulations
DIVIDER_MUTANT := $(CHECKS_ROOT)/check-dividers-selftest/word_clock.sv
DIVIDER_SOURCE = $(filter %rtl/word_clock.sv,$(SIM_RTL_FILES))
DIVIDER_MUTANT_FILES = $(patsubst %rtl/word_clock.sv,$(DIVIDER_MUTANT),$(DIVIDER_FILES))

check-dividers-selftest:
	@mkdir -p $(CHECKS_ROOT)/$@/verilator
	sed "s/word_sync_q ? 2'd2 :/word_sync_q ? 2'd3 :/" $(DIVIDER_SOURCE) > $(DIVIDER_MUTANT)
	@! cmp -s $(DIVIDER_SOURCE) $(DIVIDER_MUTANT) || { echo "the phase load of $(DIVIDER_SOURCE) was not found"; exit 1; }
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/report.txt "in a cycle of phase" \
	  $(PYTHON) scripts/run_sim.py --name dividers $(BENCH_ARGUMENTS) --log $(CHECKS_ROOT)/$@/four_state.log \
	  --file-list $(CHECKS_ROOT)/$@/files.f --files $(DIVIDER_MUTANT_FILES) \
	  -- $(SIM_CMD) -f $(CHECKS_ROOT)/$@/files.f --top dac_serializer_tb +test=dividers
	$(VERILATOR_BUILD_CMD) --top-module dac_serializer_tb -Mdir $(CHECKS_ROOT)/$@/verilator $(DIVIDER_MUTANT_FILES) \
	  > $(CHECKS_ROOT)/$@/verilator_build.log 2>&1 || { tail -20 $(CHECKS_ROOT)/$@/verilator_build.log; exit 1; }
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/verilator_report.txt "in a cycle of phase" \
	  $(PYTHON) scripts/run_sim.py --name dividers $(BENCH_ARGUMENTS) --log $(CHECKS_ROOT)/$@/verilator.log \
	  -- $(CHECKS_ROOT)/$@/verilator/Vdac_serializer_tb +test=dividers

# scan shift through every chain of both levels, on the netlists with cell models from Liberty
# Liberty gives the clock gate no function, and the models leave it out, so the project's own model is added
$(CELL_MODELS): $(LIBS_SLOW) tools/checks_tools.mk tb/models/clock_gate_cells.sv
	mkdir -p $(@D)
	$(MODEL_CMD) -p "$(foreach lib,$(LIBS_SLOW),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" \
	  > $(@D)/models.log 2>&1 || { tail -20 $(@D)/models.log; exit 1; }
	$(PYTHON) scripts/replace_module.py $@.new tb/models/clock_gate_cells.sv
	mv $@.new $@

SCAN_ARGUMENTS = --models $(CELL_MODELS) --lef $(CELL_LEFS) --sim "$(GATE_SIM_CMD)" --timeout 300

check-scan-shift: $(CELL_MODELS)
	@$(RUN_CHECK) $@ sh -c '\
	  $(PYTHON) scripts/scan_shift.py --level $(PARTITION) --netlist $(PARTITION_NETLIST) \
	    --chains $(PARTITION_CHAINS) --clock clk_tx $(SCAN_ARGUMENTS) --out $(CHECKS_ROOT)/$@/$(PARTITION); \
	  partition=$$?; \
	  $(PYTHON) scripts/scan_shift.py --level $(TOP) --netlist $(TOP_NETLIST) $(PARTITION_NETLIST) \
	    --chains $(TOP_CHAINS) --partition-chains $(PARTITION_CHAINS) \
	    --partition-instances $(PARTITION_INSTANCES) --clock scan_clk --hold tx_rst_n=1 cfg_rst_n=1 \
	    $(SCAN_ARGUMENTS) --models $(CELL_MODELS) tb/models/fakeram7_64x256.sv --out $(CHECKS_ROOT)/$@/$(TOP); \
	  top=$$?; \
	  test $$partition = 0 -a $$top = 0'

# the second chain of the case ends in an inverter although it is even
check-scan-shift-selftest: $(CELL_MODELS)
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/report.txt "chain scan_in[1] to scan_out[1] (clk_tx, 2 flops, same polarity): 64 of 64 bits wrong" \
	  $(PYTHON) scripts/scan_shift.py --level scan_pair --netlist $(CHECK_CASES)/scan_shift/netlist.v \
	  --chains $(CHECK_CASES)/scan_shift/scan_chains.txt --clock clk_tx $(SCAN_ARGUMENTS) --out $(CHECKS_ROOT)/$@

# four-state reset check on the RTL with the SRAM model
RESET_FILES = $(SIM_RTL_FILES) $(KIT_MODELS) scripts/reset_x_tb.sv
RESET_ARGUMENTS := --pass-text "RESET CHECK PASS" --fail-text "RESET CHECK FAIL" --timeout 300

check-reset-x:
	@$(RUN_CHECK) $@ $(PYTHON) scripts/run_sim.py --name reset_x $(RESET_ARGUMENTS) --log $(CHECKS_ROOT)/$@/sim.log \
	  --file-list $(CHECKS_ROOT)/$@/files.f --files $(RESET_FILES) -- $(SIM_CMD) -f $(CHECKS_ROOT)/$@/files.f --top reset_x_tb

# a reset synchronizer whose output stays unknown leaves the AXI handshake outputs unknown
check-reset-x-selftest:
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/$@/report.txt "unknown after reset: axi_awready" \
	  $(PYTHON) scripts/run_sim.py --name reset_x $(RESET_ARGUMENTS) --log $(CHECKS_ROOT)/$@/sim.log \
	  --file-list $(CHECKS_ROOT)/$@/files.f --files $(patsubst %rtl/reset_sync.sv,$(CHECK_CASES)/reset_x/reset_sync.sv,$(RESET_FILES)) \
	  -- $(SIM_CMD) -f $(CHECKS_ROOT)/$@/files.f --top reset_x_tb

# power by unit and register group from a sign-off run's power reports, and the load duty of the
# register groups on the workload runs of both benches (runs r27 and r29)
POWER_REPORTS ?= $(BUILD_ROOT)/signoff
POWER_OUT := $(BUILD_ROOT)/power
.PHONY: power-breakdown load-duty

power-breakdown:
	mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power/breakdown.py $(POWER_REPORTS)/$(PARTITION)-2.0/report.json \
	  $(POWER_REPORTS)/$(PARTITION)-2.0/power/instances.tsv > $(POWER_OUT)/breakdown_$(PARTITION).rst
	$(PYTHON) scripts/power/breakdown.py $(POWER_REPORTS)/$(TOP)-2.0/report.json $(POWER_REPORTS)/$(TOP)-2.0/power/instances.tsv \
	  --block $(PARTITION)=$(POWER_REPORTS)/$(PARTITION)-2.0/report.json --macro-mw fakeram7_64x256=3.0 \
	  > $(POWER_OUT)/breakdown_$(TOP).rst

load-duty:
	mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power/load_duty.py --sim "$(DUTY_SIM_CMD)" --out $(POWER_OUT)/duty > $(POWER_OUT)/duty.rst
