# engineering change 1.2 on the routed release 1.1 layouts, from the sources of release 1.2,
# which make derives from rtl/ by a reverse patch (mk/release.mk)
ECO_SOURCE := $(RELEASE_ROOT)/1.2

.PHONY: eco-source

eco-source: release-sources

# each level's change lives in build/LEVEL/eco, laid out like a level's build folder
ECO_BUILD := $(BUILD)/eco
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL_NAMES_1))
ECO_PARTITION_VIEWS := $(BUILD_ROOT)/$(PARTITION)/eco/views
ECO_RELEASE := eco/release_1.1.txt
# the changed cones and the spare count that the stage reports must show
ECO_EXPECTED ?= eco/expected.txt

ifeq ($(LEVEL),$(TOP))
ECO_VIEWS := $(ECO_PARTITION_VIEWS)
ECO_MACRO_LIBS = MACRO_LIBS_SLOW="$(SRAM_LIB) $(ECO_VIEWS)/$(PARTITION)_slow.lib" \
  MACRO_LIBS_TYPICAL="$(SRAM_LIB) $(ECO_VIEWS)/$(PARTITION)_typical.lib" \
  MACRO_LIBS_FAST="$(SRAM_LIB) $(ECO_VIEWS)/$(PARTITION)_fast.lib"
ECO_MAKE_VIEWS = VIEWS=$(ECO_VIEWS) MACRO_GDS=$(BUILD_ROOT)/$(PARTITION)/eco/final.gds -o $(ECO_VIEWS)/$(PARTITION).lef
ECO_OUTPUTS = $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png $(ECO_BUILD)/$(LEVEL)_slow.spef
ECO_PREREQUISITES := $(ECO_VIEWS)/$(PARTITION).lef
ECO_SYNTH_HOLD := -o $(VIEWS)/$(PARTITION).lef
else
ECO_VIEWS := $(ECO_BUILD)/views
ECO_MACRO_LIBS =
ECO_MAKE_VIEWS = VIEWS=$(ECO_VIEWS)
ECO_OUTPUTS = $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png $(ECO_BUILD)/$(LEVEL)_slow.spef $(ECO_VIEWS)/$(PARTITION).lef
ECO_PREREQUISITES :=
ECO_SYNTH_HOLD :=
endif

.PHONY: eco eco-synth eco-start eco-release-record

# the patched RTL synthesised by the level's own script, from the same inputs as the release;
# at the top that is the release's partition views, which are made before and never here
eco-synth: eco-source
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" $(ECO_SYNTH_HOLD) $(ECO_BUILD)/synth.v

# the rebuilt start must be the routed layout of release 1.1 (run r17), byte for byte
eco-start: $(ECO_BUILD)/start.txt

$(ECO_BUILD)/start.txt: $(BUILD)/10_finish.odb $(ECO_RELEASE)
	@mkdir -p $(@D)
	@expected=$$(awk '$$1 == "$(LEVEL)" && $$2 == "final.def" {print $$3}' $(ECO_RELEASE)); \
	actual=$$(sha256sum $(BUILD)/final.def | cut -d ' ' -f 1); \
	echo "start $(LEVEL) final.def $$actual, release 1.1 $$expected" > $@.new; \
	grep "^$(LEVEL) report " $(ECO_RELEASE) | cut -d ' ' -f 3- > $@.release; \
	echo "figures of the start against release 1.1:" >> $@.new; \
	diff $@.release $(BUILD)/9_route.report.txt >> $@.new 2>&1 && echo "equal" >> $@.new; \
	cat $@.new; \
	test -n "$$expected" && test "$$actual" = "$$expected" && diff -q $@.release $(BUILD)/9_route.report.txt > /dev/null \
	  || { echo "the start differs from release 1.1"; exit 1; }; \
	mv $@.new $@

# what run r17 built, kept for the comparison above; run once on that build
eco-release-record:
	@for level in $(PARTITION) $(TOP); do \
	  echo "$$level final.def $$(sha256sum $(BUILD_ROOT)/$$level/final.def | cut -d ' ' -f 1)"; \
	  sed "s/^/$$level report /" $(BUILD_ROOT)/$$level/9_route.report.txt; \
	done

# the changed cones, from the release's synthesised netlist and the new one
$(ECO_BUILD)/patch.sum: $(ECO_BUILD)/synth.v $(BUILD)/synth.v $(BUILD)/final.def flow/eco_cones.py $(ECO_BUILD)/start.txt $(ECO_EXPECTED) FORCE
	$(call input_sum,eco_cones $(CELL_LEFS) $(MACRO_LEFS) $(LIBS_SLOW))

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/patch.sum
	rm -f $@
	$(PYTHON) flow/eco_cones.py --old $(BUILD)/synth.v --new $(ECO_BUILD)/synth.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --lib $(LIBS_SLOW) --layout $(BUILD)/final.def --patch $@.new --report $(ECO_BUILD)/patch.txt
	scripts/eco_expected.sh $(LEVEL) changed $(ECO_EXPECTED) $(ECO_BUILD)/patch.txt
	mv $@.new $@


# the patch, the spare cells, legalisation with every start cell locked and the route of the
# touched nets, on the routed release database; then shift-mode hold with fill and the last
# route; then the reports and the final layout in the functional mode
ECO_STAGE_INPUTS = $(LEVEL_SCRIPTS) $(SDC) constraints/$(LEVEL).shift.sdc $(ECO_PREREQUISITES)
ECO_STAGE_ENV = BUILD=$(ECO_BUILD) ECO_START=$(BUILD)/10_finish.odb ECO_PATCH=$(ECO_BUILD)/patch.tcl $(ECO_MACRO_LIBS)

define eco_stage
$(ECO_BUILD)/$(2).sum: $(3) flow/$(1).tcl $$(ECO_STAGE_INPUTS) FORCE
	$$(call input_sum,$$(LAYOUT_CMD) $$(DONT_USE) $$(LIBS_SLOW) $$(ECO_MACRO_LIBS))

$(ECO_BUILD)/$(2).odb: $(ECO_BUILD)/$(2).sum
	rm -f $$@
	@echo "$(1): $(LEVEL)"
	@start=$$$$(date +%s); \
	STAGE=$(1) STAGE_DB=$(2) $$(ECO_STAGE_ENV) $$(LAYOUT_CMD) flow/$(1).tcl > $(ECO_BUILD)/$(2).log 2>&1 \
	  && $$(call layout_log_check,$(ECO_BUILD)/$(2).log) || { tail -40 $(ECO_BUILD)/$(2).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO_BUILD)/$(2).time
	$(if $(filter 11_eco,$(2)),scripts/eco_expected.sh $(LEVEL) "spare cells added" $$(ECO_EXPECTED) $(ECO_BUILD)/eco_changes.txt)
endef

$(eval $(call eco_stage,eco,11_eco,$(ECO_BUILD)/patch.tcl $(BUILD)/10_finish.odb flow/spares.tcl flow/eco_grid.tcl))
$(eval $(call eco_stage,eco_hold,12_eco_hold,$(ECO_BUILD)/11_eco.odb))

$(ECO_BUILD)/final.def: $(ECO_BUILD)/12_eco_hold.odb flow/eco_finish.tcl
	rm -f $@ $(ECO_BUILD)/10_finish.odb $(ECO_OUTPUTS)
	STAGE=eco_finish STAGE_DB=none $(ECO_STAGE_ENV) $(LAYOUT_CMD) flow/eco_finish.tcl > $(ECO_BUILD)/eco_finish.log 2>&1 \
	  && $(call layout_log_check,$(ECO_BUILD)/eco_finish.log) || { tail -40 $(ECO_BUILD)/eco_finish.log; exit 1; }
	cp $(BUILD)/scan_chains.txt $(ECO_BUILD)/
	@cat $(ECO_BUILD)/eco.report.txt

# the level's own rules read the final database under the name of the flow's last stage
$(ECO_BUILD)/10_finish.odb: $(ECO_BUILD)/final.def
	ln -sfn 12_eco_hold.odb $@

# GDS, picture, parasitics and views of the changed layout, by the level's own rules
eco: eco-synth
	$(MAKE) --no-print-directory $(ECO_BUILD)/final.def $(ECO_BUILD)/10_finish.odb
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) $(ECO_MAKE_VIEWS) -o $(ECO_BUILD)/10_finish.odb $(ECO_OUTPUTS)

# the top's hand-off views, pin orders and DAC timing view, from the changed layouts
ECO_LEVELS := PARTITION_BUILD=$(BUILD_ROOT)/$(PARTITION)/eco TOP_BUILD=$(BUILD_ROOT)/$(TOP)/eco VIEWS=$(ECO_PARTITION_VIEWS)

.PHONY: eco-handoff eco-checks
eco-handoff:
	$(MAKE) --no-print-directory LEVEL=$(TOP) BUILD=$(BUILD_ROOT)/$(TOP)/eco $(ECO_LEVELS) \
	  MACRO_GDS=$(BUILD_ROOT)/$(PARTITION)/eco/final.gds -o $(BUILD_ROOT)/$(TOP)/eco/10_finish.odb \
	  -o $(ECO_PARTITION_VIEWS)/$(PARTITION).lef handoff

# the project's own checks on the changed layouts, the simulations on the patched RTL and bench
eco-checks: eco-source
	$(MAKE) --no-print-directory $(ECO_LEVELS) CHECKS_ROOT=$(BUILD_ROOT)/eco/checks SIM_RTL_FILES="$(ECO_RTL)" \
	  TOP_BENCH=$(ECO_SOURCE)/tb/dac_serializer_tb.sv checks

# the expectations above, against a copy that is one cone and one spare cell short, and the
# metal change's map against a copy with two spare cells swapped
.PHONY: eco-expected-selftest
eco-expected-selftest:
	@$(EXPECT_FAILURE) $(BUILD_ROOT)/eco/selftest/cones.txt "eco: $(PARTITION) changed differs" \
	  scripts/eco_expected.sh $(PARTITION) changed tests/cases/checks/eco/expected_bad.txt $(BUILD_ROOT)/$(PARTITION)/eco/patch.txt
	@$(EXPECT_FAILURE) $(BUILD_ROOT)/eco/selftest/spares.txt "eco: $(TOP) spare cells added differs" \
	  scripts/eco_expected.sh $(TOP) "spare cells added" tests/cases/checks/eco/expected_bad.txt $(BUILD_ROOT)/$(TOP)/eco/eco_changes.txt
	@$(EXPECT_FAILURE) $(BUILD_ROOT)/eco/selftest/metal.txt "eco: $(TOP) metal changed differs" \
	  scripts/eco_expected.sh $(TOP) "metal changed" tests/cases/checks/eco/expected_bad.txt $(METAL_BUILD)/patch.txt
	@$(EXPECT_FAILURE) $(BUILD_ROOT)/eco/selftest/map.txt "differs from the map that the script derives" \
	  $(MAKE) --no-print-directory LEVEL=$(TOP) METAL_MAP=tests/cases/checks/eco/spare_map_bad.txt metal-map
	@scripts/eco_expected.sh $(PARTITION) changed eco/expected.txt $(BUILD_ROOT)/$(PARTITION)/eco/patch.txt
	@scripts/eco_expected.sh $(TOP) "spare cells added" eco/expected.txt $(BUILD_ROOT)/$(TOP)/eco/eco_changes.txt
	@scripts/eco_expected.sh $(TOP) "metal changed" eco/expected.txt $(METAL_BUILD)/patch.txt
	@$(MAKE) --no-print-directory LEVEL=$(TOP) metal-map
