.DEFAULT_GOAL := place

LEVEL ?= dac_channel
PARTITION := dac_channel
TOP := dac_serializer
THREADS ?= 4

BUILD_ROOT ?= build
BUILD := $(BUILD_ROOT)/$(LEVEL)
VIEWS := $(BUILD_ROOT)/$(PARTITION)/views

# kit views: the slow corner for synthesis and placement, the fast one for views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# lvt first, so that flops and clock buffers are lvt
corner_libs = $(foreach vt,LVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))
LIBS_SLOW := $(call corner_libs,SS)
LIBS_TYPICAL := $(call corner_libs,TT)
LIBS_FAST := $(call corner_libs,FF)

# cells that synthesis and layout leave alone; flops without a scan twin included
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE) SDF*

RTL_PACKAGE := rtl/dac_pkg.sv
RTL_NAMES := $(RTL_PACKAGE) $(sort $(filter-out $(RTL_PACKAGE),$(wildcard rtl/*.sv)))

# rtl/ holds release 2.2, which the flow builds; no included make file builds the 1.x line's
# sources: those targets (mk/release.mk) run at commit 4016162
RELEASE_LINE ?= 2
# within line 2, release 2.2 by default
RELEASE ?= 2.2
RELEASE_ROOT ?= $(BUILD_ROOT)/release
RTL_NAMES_1 := $(filter-out rtl/clock_gate.sv,$(RTL_NAMES))
ifeq ($(RELEASE_LINE),1)
RTL_FILES ?= $(addprefix $(RELEASE_ROOT)/1.1/,$(RTL_NAMES_1))
else
RTL_FILES ?= $(RTL_NAMES)
endif

# SDC_<level> takes the place of one level's constraints; without any, a bare clock keeps the flow running
SDC = $(firstword $(SDC_$(LEVEL)) $(wildcard constraints/$(LEVEL).func.sdc) $(BUILD)/bare_clock.sdc)

ifeq ($(LEVEL),$(TOP))
MACRO_LEFS := $(SRAM_LEF) $(VIEWS)/$(PARTITION).lef
MACRO_LIBS_SLOW := $(SRAM_LIB) $(VIEWS)/$(PARTITION)_slow.lib
MACRO_LIBS_TYPICAL := $(SRAM_LIB) $(VIEWS)/$(PARTITION)_typical.lib
MACRO_LIBS_FAST := $(SRAM_LIB) $(VIEWS)/$(PARTITION)_fast.lib
MACRO_GDS := $(BUILD_ROOT)/$(PARTITION)/final.gds
BLACKBOXES := $(PARTITION)
# synthesis times the partition by its slow view; PARTITION_STUB=1 takes a bare black box
ifeq ($(PARTITION_STUB),1)
SYNTH_MACRO_LIBS := $(SRAM_LIB)
else
SYNTH_MACRO_LIBS := $(SRAM_LIB) $(VIEWS)/$(PARTITION)_slow.lib
endif
else
MACRO_LEFS :=
MACRO_LIBS_SLOW :=
MACRO_LIBS_TYPICAL :=
MACRO_LIBS_FAST :=
MACRO_GDS :=
BLACKBOXES :=
SYNTH_MACRO_LIBS :=
endif

export RELEASE_LINE RELEASE RELEASE_ROOT LEVEL BUILD VIEWS THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS RC_TCL RCX_RULES TRACKS_TCL
export LIBS_SLOW LIBS_TYPICAL LIBS_FAST MACRO_LIBS_SLOW MACRO_LIBS_TYPICAL MACRO_LIBS_FAST SYNTH_MACRO_LIBS DONT_USE SYNTH_DONT_USE RTL_FILES BLACKBOXES SDC

include tools/tools.mk

LEVEL_SCRIPTS := flow/common.tcl flow/pins.tcl flow/clocks.tcl flow/spares.tcl flow/$(LEVEL).tcl

.PHONY: synth floorplan pdn scan_swap global_place scan_stitch place cts grt shift_hold route finish image views congestion clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan_swap: $(BUILD)/3_scan_swap.odb
global_place: $(BUILD)/4_global_place.odb
scan_stitch: $(BUILD)/5_scan_stitch.odb
place: $(BUILD)/6_place.odb $(BUILD)/placed.png
cts: $(BUILD)/7_cts.odb
grt: $(BUILD)/8_grt.odb
route: $(BUILD)/9_route.odb
finish: $(BUILD)/final.gds $(BUILD)/final.png $(BUILD)/$(LEVEL)_slow.spef
image: $(BUILD)/placed.png
views: $(VIEWS)/$(PARTITION).lef

# a stage runs again when the content of its inputs changes, not their dates:
# each stage depends on a sum file that is rewritten only when the sums differ.
# the thread count is left out, since it changes no result
define input_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(subst -threads $(THREADS),,$(1)))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F:.sum=) changed"; fi
endef

$(BUILD)/bare_clock.sdc:
	@mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name clk_tx -period 888.889 [get_ports clk_tx]' \
	  'set_clock_uncertainty -setup 26.7 [get_clocks clk_tx]' \
	  'set_clock_uncertainty -hold 8 [get_clocks clk_tx]' \
	  'set_timing_derate -early 0.95' \
	  'set_timing_derate -late 1.05' > $@

$(BUILD)/synth.sum: $(RTL_FILES) $(SDC) $(SYNTH_MACRO_LIBS) tools/synth.tcl FORCE
	$(call input_sum,$(SYNTH_CMD) $(SYNTH_DONT_USE) $(LIBS_SLOW))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	rm -f $@
	$(SYNTH_CMD) > $(BUILD)/synth.log 2>&1 || { tail -30 $(BUILD)/synth.log; exit 1; }
	@grep -h "^cells\|^area\|slack" $(BUILD)/synth_results.txt || true

# layout stages: script, the level's settings, the stage before, and the command line
stage_inputs = flow/$(1).tcl $(LEVEL_SCRIPTS) $(SDC) $(MACRO_LEFS) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)

define layout_stage
$(BUILD)/$(2).sum: $(3) $(call stage_inputs,$(1)) FORCE
	$$(call input_sum,line $$(RELEASE_LINE) release $$(RELEASE) $$(LAYOUT_CMD) $$(DONT_USE) $$(LIBS_SLOW))

$(BUILD)/$(2).odb: $(BUILD)/$(2).sum
	rm -f $$@
	@echo "$(1): $(LEVEL)"
	@start=$$$$(date +%s); \
	STAGE=$(1) STAGE_DB=$(2) $$(LAYOUT_CMD) flow/$(1).tcl > $(BUILD)/$(2).log 2>&1 \
	  && $$(call layout_log_check,$(BUILD)/$(2).log) || { tail -40 $(BUILD)/$(2).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD)/$(2).time
endef

$(eval $(call layout_stage,floorplan,1_floorplan,$(BUILD)/synth.v))
$(eval $(call layout_stage,pdn,2_pdn,$(BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,scan_swap,3_scan_swap,$(BUILD)/2_pdn.odb))
$(eval $(call layout_stage,global_place,4_global_place,$(BUILD)/3_scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,5_scan_stitch,$(BUILD)/4_global_place.odb))
$(eval $(call layout_stage,place,6_place,$(BUILD)/5_scan_stitch.odb))
$(eval $(call layout_stage,cts,7_cts,$(BUILD)/6_place.odb))
$(eval $(call layout_stage,grt,8_grt,$(BUILD)/7_cts.odb))
$(eval $(call layout_stage,shift_hold,8_shift_hold,$(BUILD)/8_grt.odb constraints/$(LEVEL).shift.sdc))
$(eval $(call layout_stage,route,9_route,$(BUILD)/8_shift_hold.odb))
$(eval $(call layout_stage,finish,10_finish,$(BUILD)/9_route.odb))

# the final layout: the routed DEF streamed with the kit's cells and the hardened blocks' GDS
$(BUILD)/final.gds: $(BUILD)/10_finish.odb flow/gds.py $(MACRO_GDS)
	rm -f $@
	klayout -zz -r flow/gds.py -rd def=$(BUILD)/final.def -rd top_name=$(LEVEL) -rd lyt=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" -rd gds="$(CELL_GDS)" -rd blocks="$(MACRO_GDS)" \
	  -rd out=$@ > $(BUILD)/gds.log 2>&1 && test -s $@ || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/gds.log

$(BUILD)/final.png: $(BUILD)/10_finish.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen ROUTED=1 DEF=$(BUILD)/final.def IMAGE=$(abspath $(BUILD)/final_full.png) $(IMAGE_CMD) flow/image.tcl \
	  > $(BUILD)/final_image.log 2>&1 && test -s $(BUILD)/final_full.png || { tail -20 $(BUILD)/final_image.log; exit 1; }
	convert $(BUILD)/final_full.png -resize 800x800 -colors 32 $@

# extracted parasitics of the final layout, for the project's own flat timing and clock checks
$(BUILD)/$(LEVEL)_slow.spef: $(BUILD)/10_finish.odb flow/parasitics.tcl
	$(LAYOUT_CMD) flow/parasitics.tcl > $(BUILD)/parasitics.log 2>&1 && test -s $@ || { tail -20 $(BUILD)/parasitics.log; exit 1; }

$(BUILD)/$(LEVEL)_fast.spef: $(BUILD)/$(LEVEL)_slow.spef ;

$(BUILD)/placed.png: $(BUILD)/6_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/6_place.def IMAGE=$(abspath $@) $(IMAGE_CMD) flow/image.tcl > $(BUILD)/image.log 2>&1 \
	  && test -s $@ || { tail -20 $(BUILD)/image.log; exit 1; }

# a trial global route of the placed design
congestion: $(BUILD)/6_place.odb flow/congestion.tcl
	STAGE=congestion STAGE_DB=none $(LAYOUT_CMD) flow/congestion.tcl > $(BUILD)/congestion.log 2>&1 \
	  || { tail -40 $(BUILD)/congestion.log; exit 1; }
	@grep -E "^Total  |Tightest area|setup_worst" $(BUILD)/congestion.log $(BUILD)/congestion.report.txt | tail -5

# the partition's abstract and timing views, for the top; the top asks the partition's own make
ifeq ($(LEVEL),$(TOP))
$(VIEWS)/$(PARTITION).lef: FORCE
	$(MAKE) LEVEL=$(PARTITION) finish views

$(MACRO_GDS): $(VIEWS)/$(PARTITION).lef ;
else
$(VIEWS)/$(PARTITION).sum: $(BUILD)/10_finish.odb flow/views.tcl $(SDC) constraints/$(PARTITION).shift.sdc FORCE
	$(call input_sum,$(LAYOUT_CMD) $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST))

# from the routed layout with extracted wires, one corner a session, and from constraints
# without the driving cells that would count in every arc; the shift-mode timing views, whose
# word register is clocked through the divider bypass, beside them
$(VIEWS)/$(PARTITION).lef: $(VIEWS)/$(PARTITION).sum
	rm -f $@
	grep -v '^ *set_driving_cell' $(SDC) > $(VIEWS)/views.sdc
	for corner in slow typical fast; do \
	  STAGE=views CORNER=$$corner VIEW_SDC=$(VIEWS)/views.sdc $(LAYOUT_CMD) flow/views.tcl > $(VIEWS)/$$corner.log 2>&1 \
	    || { tail -30 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	grep -v '^ *set_driving_cell' constraints/$(PARTITION).shift.sdc > $(VIEWS)/views_shift.sdc
	for corner in slow fast; do \
	  STAGE=views CORNER=$$corner VIEW_MODE=shift VIEW_SDC=$(VIEWS)/views_shift.sdc $(LAYOUT_CMD) flow/views.tcl \
	    > $(VIEWS)/shift_$$corner.log 2>&1 || { tail -30 $(VIEWS)/shift_$$corner.log; exit 1; }; \
	done
	cp constraints/$(PARTITION).func.sdc constraints/$(PARTITION).shift.sdc $(VIEWS)/
endif

$(foreach corner,slow typical fast,$(VIEWS)/$(PARTITION)_$(corner).lib): $(VIEWS)/$(PARTITION).lef ;

# the top's own views for chip integration, written like the partition's, one corner a session;
# the hand-off adds the partition's views, the final layouts, the pin orders and the DAC timing view
.PHONY: handoff
ifeq ($(LEVEL),$(TOP))
handoff: $(BUILD)/views/$(TOP).lef $(BUILD)/final.gds $(BUILD)/$(TOP)_slow.spef
	$(MAKE) --no-print-directory pin-order dac-timing

$(BUILD)/views/$(TOP).lef: $(BUILD)/10_finish.odb flow/views.tcl $(SDC) constraints/$(TOP).shift.sdc
	rm -f $@
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(SDC) > $(@D)/views.sdc
	for corner in slow typical fast; do \
	  STAGE=views VIEWS=$(@D) CORNER=$$corner VIEW_SDC=$(@D)/views.sdc $(LAYOUT_CMD) flow/views.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -30 $(@D)/$$corner.log; exit 1; }; \
	done
	grep -v '^ *set_driving_cell' constraints/$(TOP).shift.sdc > $(@D)/views_shift.sdc
	for corner in slow fast; do \
	  STAGE=views VIEWS=$(@D) CORNER=$$corner VIEW_MODE=shift VIEW_SDC=$(@D)/views_shift.sdc $(LAYOUT_CMD) flow/views.tcl \
	    > $(@D)/shift_$$corner.log 2>&1 || { tail -30 $(@D)/shift_$$corner.log; exit 1; }; \
	done
	cp constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(@D)/
else
handoff:
	$(MAKE) --no-print-directory LEVEL=$(TOP) handoff
endif

# release 2.2: both levels built by the flow from rtl/, with their hand-off views
.PHONY: release-2.2 line-2-release
release-2.2:
	$(MAKE) RELEASE=2.2 line-2-release

line-2-release:
	$(MAKE) LEVEL=$(PARTITION) finish views
	$(MAKE) LEVEL=$(TOP) finish handoff

# release 2.2 signed off by its own configurations at both levels, then the own checks with its
# clock margins. Every step runs, and the target fails unless each sign-off ends in SIGNOFF PASS
# and every own check passes
SIGNOFF_FLAGS ?=
RELEASE_CONFIGURATIONS := $(PARTITION)_2.2 $(TOP)_2.2
.PHONY: signoff
signoff: release-2.2
	@failed=0; \
	for configuration in $(RELEASE_CONFIGURATIONS); do \
	  signoff run signoff/$$configuration.toml $(SIGNOFF_FLAGS) > $(BUILD_ROOT)/signoff_$$configuration.log 2>&1; \
	  verdict=$$(grep -E -o "SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR).*" $(BUILD_ROOT)/signoff_$$configuration.log | tail -1); \
	  echo "$$configuration: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	$(MAKE) --no-print-directory checks || failed=1; \
	test $$failed = 0

clean:
	rm -rf $(BUILD)

# test cases written by the reference model, and the model's own tests
.PHONY: cases model-tests
cases:
	python3 model/gen_cases.py

model-tests:
	python3 -m unittest discover -s model

# formal proofs that the mutants surviving sign-off change no output, each with a bad variant
# that must fail; the gearbox proof takes about six minutes
.PHONY: proofs
proofs:
	sh tests/proofs/prove.sh $(abspath $(BUILD_ROOT))/proofs

# continuous integration and the project's own checks
include mk/ci.mk mk/checks.mk mk/handoff.mk

# a script of one's own in the level's environment, for reading a database: make query QUERY=file.tcl
.PHONY: query
query:
	STAGE=query STAGE_DB=none $(LAYOUT_CMD) $(QUERY)

# placed cells of each level by origin, for the sizes in the specification
.PHONY: cell-counts
cell-counts:
	$(PYTHON) scripts/cell_counts.py --level $(PARTITION)=$(PARTITION_NETLIST) --level $(TOP)=$(TOP_NETLIST)
