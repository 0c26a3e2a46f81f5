# synthesis: gatesyn; layout: laypnr; pictures: openroad, which reads DEF only
SYNTH_CMD = gatesyn tools/synth.tcl
LAYOUT_CMD = laypnr -exit -no_splash -threads $(THREADS)

# the router only warns of a constraint that matches nothing; such a stage fails
layout_log_check = ! grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(1)
IMAGE_CMD = openroad -exit -no_splash -threads $(THREADS)

# equivalence of a stage's netlist with the RTL, scan held off; eqcheck refuses paths
# through links and inputs in its working folder, so it runs in the real folder on inputs below it
EQUIVALENCE_STAGE ?= 6_place
EQUIVALENCE_CLOCKS := clk_tx $(if $(filter $(TOP),$(LEVEL)),scan_clk)
EQUIVALENCE := $(BUILD)/equivalence
comma := ,
space := $(empty) $(empty)
EQUIVALENCE_LIBS := $(abspath $(LIBS_SLOW) $(filter-out $(VIEWS)/%,$(SYNTH_MACRO_LIBS)))

.PHONY: equivalence
equivalence: $(BUILD)/$(EQUIVALENCE_STAGE).odb
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/in
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  --remove-port scan_out --findings $(EQUIVALENCE)/in/findings.txt -o $(EQUIVALENCE)/in/reference.v $(RTL_FILES) \
	  > $(EQUIVALENCE)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE)/reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out,\s*//; s/^ *output (\[\d+:\d+\] )?scan_out;/ wire $$1scan_out;/m' \
	  $(BUILD)/$(EQUIVALENCE_STAGE).v > $(EQUIVALENCE)/in/netlist.v
	cp -r $(BUILD)/stages $(EQUIVALENCE)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(LEVEL)'" \
	  "verilog_design2_top: '$(LEVEL)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_CLOCKS)))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" > $(EQUIVALENCE)/job.yaml
	cd -P $(EQUIVALENCE) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# the changed cones of a metal-only change, mapped by synthesis onto the spare cells' kinds alone
ECO_MAP_CMD = gatesyn tools/eco_map.tcl
