# engineering change 1.3: the top of release 1.2 changed in the metal layers alone, with its spare
# cells, from the copy of release 1.3's sources; the partition keeps its release 1.2 layout and views
METAL_SOURCE := $(RELEASE_ROOT)/1.3
METAL_RTL := $(addprefix $(METAL_SOURCE)/,$(RTL_NAMES_1))
METAL_BUILD := $(BUILD_ROOT)/$(TOP)/metal
METAL_START := $(BUILD_ROOT)/$(TOP)/eco/12_eco_hold.odb
METAL_START_DEF := $(BUILD_ROOT)/$(TOP)/eco/final.def
METAL_MAP := eco/spare_map.txt
METAL_RELEASE := eco/release_1.2.txt
SPARE_KINDS := $(addsuffix _ASAP7_75t_L,INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 AOI22x1 OAI21x1 OAI22x1 AO22x1)
METAL_LEFS = $(CELL_LEFS) $(SRAM_LEF) $(ECO_PARTITION_VIEWS)/$(PARTITION).lef
METAL_LIBS_SLOW = $(call corner_libs,SS)
METAL_MACRO_LIBS = MACRO_LIBS_SLOW="$(SRAM_LIB) $(ECO_PARTITION_VIEWS)/$(PARTITION)_slow.lib" \
  MACRO_LIBS_TYPICAL="$(SRAM_LIB) $(ECO_PARTITION_VIEWS)/$(PARTITION)_typical.lib" \
  MACRO_LIBS_FAST="$(SRAM_LIB) $(ECO_PARTITION_VIEWS)/$(PARTITION)_fast.lib"
METAL_OUTPUTS = $(METAL_BUILD)/final.gds $(METAL_BUILD)/final.png $(METAL_BUILD)/$(TOP)_slow.spef

.PHONY: metal metal-synth metal-start metal-map metal-map-update metal-handoff metal-checks

# the RTL of release 1.3, synthesised by the top's own script beside the partition views of 1.2
metal-synth:
	$(MAKE) --no-print-directory LEVEL=$(TOP) BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL)" VIEWS=$(ECO_PARTITION_VIEWS) \
	  -o $(ECO_PARTITION_VIEWS)/$(PARTITION).lef $(METAL_BUILD)/synth.v

# the stages exist in the top's make alone, whose settings they read
ifeq ($(LEVEL),$(TOP))
metal-start: $(METAL_BUILD)/start.txt

# the start must be the routed top of release 1.2 (run r22), byte for byte
$(METAL_BUILD)/start.txt: $(METAL_START_DEF) $(METAL_RELEASE)
	@mkdir -p $(@D)
	@expected=$$(awk '$$1 == "$(TOP)" && $$2 == "final.def" {print $$3}' $(METAL_RELEASE)); \
	actual=$$(sha256sum $(METAL_START_DEF) | cut -d ' ' -f 1); \
	echo "start $(TOP) final.def $$actual, release 1.2 $$expected" | tee $@.new; \
	test -n "$$expected" && test "$$actual" = "$$expected" || { echo "the start differs from release 1.2"; exit 1; }; \
	mv $@.new $@

# the changed cones against the routed netlist of the start, mapped onto the spare kinds, and
# given to named spare cells; the map must be the one in the repository
$(METAL_BUILD)/map.sum: $(METAL_BUILD)/synth.v $(METAL_BUILD)/start.txt flow/eco_spares.py flow/eco_cones.py tools/eco_map.tcl \
  $(ECO_EXPECTED) FORCE
	$(call input_sum,$(METAL_LEFS) $(METAL_LIBS_SLOW) $(SPARE_KINDS) $(ECO_MAP_CMD))

$(METAL_BUILD)/spare_map.txt: $(METAL_BUILD)/map.sum
	rm -f $@
	$(PYTHON) flow/eco_spares.py cones --old $(BUILD_ROOT)/$(TOP)/eco/final.v --new $(METAL_BUILD)/synth.v \
	  --lef $(METAL_LEFS) --lib $(METAL_LIBS_SLOW) --layout $(METAL_START_DEF) --patterns 32768 \
	  --ignore-port 'scan_out*' --hold scan_en=0 --module $(METAL_BUILD)/cone.v --description $(METAL_BUILD)/cone.json \
	  --report $(METAL_BUILD)/patch.txt
	scripts/eco_expected.sh $(TOP) "metal changed" $(ECO_EXPECTED) $(METAL_BUILD)/patch.txt
	LIBS_SLOW="$(LIBS_SLOW)" SPARE_KINDS="$(SPARE_KINDS)" CONE=$(METAL_BUILD)/cone.v MAPPED=$(METAL_BUILD)/mapped.v \
	  $(ECO_MAP_CMD) > $(METAL_BUILD)/map.log 2>&1 || { tail -20 $(METAL_BUILD)/map.log; exit 1; }
	$(PYTHON) flow/eco_spares.py assign --old $(BUILD_ROOT)/$(TOP)/eco/final.v --lef $(METAL_LEFS) \
	  --layout $(METAL_START_DEF) --description $(METAL_BUILD)/cone.json --mapped $(METAL_BUILD)/mapped.v --map $@.new
	mv $@.new $@

metal-map: $(METAL_BUILD)/spare_map.txt
	@diff $(METAL_MAP) $< || { echo "metal: $(METAL_MAP) differs from the map that the script derives"; exit 1; }

# after a change of the cones, the derived map is taken into the repository
metal-map-update: $(METAL_BUILD)/spare_map.txt
	cp $< $(METAL_MAP)

# the spare cells connected and the touched nets routed again, then the reports and the final layout
$(METAL_BUILD)/13_metal.sum: $(METAL_MAP) $(METAL_START) flow/metal.tcl $(LEVEL_SCRIPTS) $(SDC) FORCE
	$(call input_sum,$(LAYOUT_CMD) $(LIBS_SLOW) $(METAL_MACRO_LIBS))

$(METAL_BUILD)/13_metal.odb: $(METAL_BUILD)/13_metal.sum
	rm -f $@
	@echo "metal: $(LEVEL)"
	@start=$$(date +%s); \
	STAGE=metal STAGE_DB=13_metal BUILD=$(METAL_BUILD) METAL_START=$(METAL_START) METAL_MAP=$(METAL_MAP) $(METAL_MACRO_LIBS) \
	  $(LAYOUT_CMD) flow/metal.tcl > $(METAL_BUILD)/13_metal.log 2>&1 \
	  && $(call layout_log_check,$(METAL_BUILD)/13_metal.log) || { tail -40 $(METAL_BUILD)/13_metal.log; exit 1; }; \
	echo "metal: $$(( $$(date +%s) - start )) s" | tee $(METAL_BUILD)/13_metal.time

$(METAL_BUILD)/final.def: $(METAL_BUILD)/13_metal.odb flow/metal_finish.tcl
	rm -f $@ $(METAL_BUILD)/10_finish.odb $(METAL_OUTPUTS)
	STAGE=metal_finish STAGE_DB=none BUILD=$(METAL_BUILD) $(METAL_MACRO_LIBS) $(LAYOUT_CMD) flow/metal_finish.tcl \
	  > $(METAL_BUILD)/metal_finish.log 2>&1 && $(call layout_log_check,$(METAL_BUILD)/metal_finish.log) \
	  || { tail -40 $(METAL_BUILD)/metal_finish.log; exit 1; }
	cp $(BUILD_ROOT)/$(TOP)/eco/scan_chains.txt $(METAL_BUILD)/
	@cat $(METAL_BUILD)/metal.report.txt
	@! grep -q VIOLATED $(METAL_BUILD)/metal.limits.txt \
	  || { cat $(METAL_BUILD)/metal.limits.txt; echo "metal: slew, capacitance or fanout over the flow's limits"; exit 1; }

# the top's own rules read the final database under the name of the flow's last stage
ifneq ($(BUILD),$(METAL_BUILD))
$(METAL_BUILD)/10_finish.odb: $(METAL_BUILD)/final.def
	ln -sfn 13_metal.odb $@
endif

else
metal-start metal-map metal-map-update:
	$(MAKE) --no-print-directory LEVEL=$(TOP) $@
endif

# release 1.3: the map checked, the metal stage, GDS, picture and parasitics by the top's own rules
metal: metal-synth
	$(MAKE) --no-print-directory LEVEL=$(TOP) metal-start metal-map
	$(MAKE) --no-print-directory LEVEL=$(TOP) $(METAL_BUILD)/final.def $(METAL_BUILD)/10_finish.odb
	$(MAKE) --no-print-directory LEVEL=$(TOP) BUILD=$(METAL_BUILD) VIEWS=$(ECO_PARTITION_VIEWS) \
	  MACRO_GDS=$(BUILD_ROOT)/$(PARTITION)/eco/final.gds -o $(METAL_BUILD)/10_finish.odb \
	  -o $(ECO_PARTITION_VIEWS)/$(PARTITION).lef $(METAL_OUTPUTS)

# the top's hand-off views, pin orders and DAC timing view of release 1.3
METAL_LEVELS := PARTITION_BUILD=$(BUILD_ROOT)/$(PARTITION)/eco TOP_BUILD=$(METAL_BUILD) VIEWS=$(ECO_PARTITION_VIEWS)

metal-handoff:
	$(MAKE) --no-print-directory LEVEL=$(TOP) BUILD=$(METAL_BUILD) $(METAL_LEVELS) \
	  MACRO_GDS=$(BUILD_ROOT)/$(PARTITION)/eco/final.gds -o $(METAL_BUILD)/10_finish.odb \
	  -o $(ECO_PARTITION_VIEWS)/$(PARTITION).lef handoff

# the own checks on the layouts of release 1.3, the simulations on its copy of the sources
metal-checks:
	$(MAKE) --no-print-directory $(METAL_LEVELS) CHECKS_ROOT=$(BUILD_ROOT)/metal/checks SIM_RTL_FILES="$(METAL_RTL)" \
	  TOP_BENCH=$(METAL_SOURCE)/tb/dac_serializer_tb.sv checks
