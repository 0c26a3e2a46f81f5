# pin orders and the DAC timing view, from the final layouts
PARTITION_HANDOFF ?= $(VIEWS)
TOP_HANDOFF ?= $(TOP_BUILD)/views
PARTITION_PINS := $(PARTITION_HANDOFF)/$(PARTITION).pins.txt
TOP_PINS := $(TOP_HANDOFF)/$(TOP).pins.txt
PARTITION_ABSTRACT ?= $(VIEWS)/$(PARTITION).lef

.PHONY: pin-order check-pin-order check-pin-order-selftest dac-timing

# pin orders, edge by edge, from each level's final DEF
pin-order: $(PARTITION_PINS) $(TOP_PINS)

$(PARTITION_PINS): $(PARTITION_DEF) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py write --layout $< --out $@

$(TOP_PINS): $(TOP_DEF) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py write --layout $< --out $@

# the files against the layouts, and the layouts against the bit orders of the integration notes;
# the abstract is read, not made, so that the check never starts a partition build
PIN_ORDER_LAYOUTS = --partition-layout $(PARTITION_DEF) --partition-lef $(PARTITION_ABSTRACT) --top-layout $(TOP_DEF)

check-pin-order: $(PARTITION_PINS) $(TOP_PINS)
	@$(RUN_CHECK) $@ $(PYTHON) scripts/pin_order.py check --partition-pins $(PARTITION_PINS) --top-pins $(TOP_PINS) \
	  $(PIN_ORDER_LAYOUTS)

# lanes 0 and 1 of in_data bit 0 trade places, and so do dac2_data bits 247 and 248
PIN_ORDER_MUTANT := $(CHECKS_ROOT)/check-pin-order-selftest/$(TOP).pins.txt

check-pin-order-selftest: $(PARTITION_PINS) $(TOP_PINS)
	@mkdir -p $(dir $(PIN_ORDER_MUTANT))
	sed -f $(CHECK_CASES)/pin_order/swap_bits.sed $(TOP_PINS) > $(PIN_ORDER_MUTANT)
	@! cmp -s $(TOP_PINS) $(PIN_ORDER_MUTANT) || { echo "the swapped pins were not found"; exit 1; }
	@$(EXPECT_FAILURE) $(CHECKS_ROOT)/check-pin-order-selftest/report.txt "top west edge, in_data: pin 0 is in_data[256], expected in_data[0]" \
	  $(PYTHON) scripts/pin_order.py check --partition-pins $(PARTITION_PINS) --top-pins $(PIN_ORDER_MUTANT) $(PIN_ORDER_LAYOUTS)
	@for message in "top east edge: pin 2233 is dac2_data[248], expected dac2_data[247]" \
	    "top east edge: dac2_data[247] at" "differs from the layout"; do \
	  grep -F -q "$$message" $(CHECKS_ROOT)/check-pin-order-selftest/report.txt \
	    || { echo "the report lacks '$$message'"; exit 1; }; \
	done

# DAC timing view: the window of each dac<n>_data against its dac<n>_clk at the top's pins, one corner a
# session, then the table and the chip-level constraints, which are read back around the partitions
DAC_TIMING_DATABASE ?= $(TOP_BUILD)/10_finish.odb
DAC_TIMING_SDC ?= constraints/$(TOP).func.sdc
DAC_TIMING_CORNERS := slow fast
DAC_TIMING_WORK := $(TOP_HANDOFF)/dac_timing
DAC_TIMING_TABLE := $(TOP_HANDOFF)/$(TOP).dac_timing.txt
DAC_ROUTE_SDC := $(TOP_HANDOFF)/$(TOP).dac_route.sdc

define dac_timing_sessions
	@for corner in $(DAC_TIMING_CORNERS); do \
	  CORNER=$$corner DAC_DATABASE=$(DAC_TIMING_DATABASE) DAC_CONSTRAINTS=$(DAC_TIMING_SDC) \
	    DAC_PARASITICS=$(subst {corner},$$corner,$(TOP_SPEF)) DAC_RECORD=$(DAC_TIMING_WORK)/$(1)$$corner.txt $(2) \
	    $(MAKE) --no-print-directory query LEVEL=$(TOP) QUERY=scripts/dac_timing.tcl > $(DAC_TIMING_WORK)/$(1)$$corner.log 2>&1 \
	    || { tail -20 $(DAC_TIMING_WORK)/$(1)$$corner.log; exit 1; }; \
	  grep -A 5 "^DAC window" $(DAC_TIMING_WORK)/$(1)$$corner.log; \
	done
endef

dac-timing:
	@rm -rf $(DAC_TIMING_WORK) $(DAC_TIMING_TABLE) $(DAC_ROUTE_SDC)
	@mkdir -p $(DAC_TIMING_WORK)
	$(call dac_timing_sessions,)
	$(PYTHON) scripts/dac_timing.py --record $(foreach corner,$(DAC_TIMING_CORNERS),$(DAC_TIMING_WORK)/$(corner).txt) \
	  --table $(DAC_TIMING_WORK)/table.txt --sdc $(DAC_TIMING_WORK)/route.sdc
	$(call dac_timing_sessions,route_,DAC_ROUTE_CONSTRAINTS=$(DAC_TIMING_WORK)/route.sdc)
	@grep -h "^route constraints" $(DAC_TIMING_WORK)/route_*.log
	cp $(DAC_TIMING_WORK)/table.txt $(DAC_TIMING_TABLE)
	cp $(DAC_TIMING_WORK)/route.sdc $(DAC_ROUTE_SDC)
