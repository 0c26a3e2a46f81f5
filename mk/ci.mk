CI_ROOT := $(BUILD_ROOT)/ci
CI_BUILD := $(CI_ROOT)/flow
CI_CORES := 4
CI_JOBS ?= 3
PYTHON ?= python3

CI_PARTS := ci-flow ci-signoff-top ci-signoff-partition ci-reset-paths-selftest \
            ci-equivalence ci-early-partition ci-floorplan-partition ci-flow-top ci-early-top ci-floorplan-top \
            check-floorplan-selftest

.PHONY: ci check-floorplan

# every part runs, in the order of its prerequisites, and the summary fails the
# target when any part did not pass
ci:
	rm -rf $(CI_ROOT)
	mkdir -p $(CI_ROOT)/parts
	-@$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=recurse $(CI_PARTS)
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  result="not-run -"; \
	  if [ -f $(CI_ROOT)/parts/$$part ]; then result=$$(cat $(CI_ROOT)/parts/$$part); fi; \
	  set -- $$result; \
	  printf '%-26s %-8s %6s s\n' $$part $$1 $$2; \
	  if [ $$1 = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed = 0

# a part runs its steps in a make of its own and leaves its result and time in parts/;
# it never stops the parts after it, which fail on their own when its output is missing
define ci_part
.PHONY: $(1) $(1)-steps
$(1): $(2)
	@mkdir -p $(CI_ROOT)/parts
	@start=$$$$(date +%s); \
	if $$(MAKE) --no-print-directory $(1)-steps; then result=pass; else result=fail; fi; \
	echo "$$$$result $$$$(( $$$$(date +%s) - start ))" > $(CI_ROOT)/parts/$(1); \
	echo "ci: $(1) $$$$result"
endef

$(eval $(call ci_part,ci-signoff-partition,))
$(eval $(call ci_part,ci-signoff-top,))
$(eval $(call ci_part,ci-reset-paths-selftest,))
$(eval $(call ci_part,ci-flow,))
$(eval $(call ci_part,ci-equivalence,ci-flow))
$(eval $(call ci_part,ci-early-partition,ci-flow))
$(eval $(call ci_part,ci-floorplan-partition,ci-flow))
$(eval $(call ci_part,ci-flow-top,ci-equivalence))
$(eval $(call ci_part,ci-early-top,ci-flow-top))
$(eval $(call ci_part,ci-floorplan-top,ci-flow-top))
$(eval $(call ci_part,check-floorplan-selftest,ci-flow-top))

# sources, testbenches, coverage and mutants of release 2.2 at both levels. Open rows of the pending
# lists pass
ci-signoff-partition-steps:
	signoff run signoff/$(PARTITION)_2.2.toml --only lock,design,bench,coverage,mutants --out $(CI_ROOT)/$(PARTITION)_bench -j $(CI_CORES)

ci-signoff-top-steps:
	signoff run signoff/$(TOP)_2.2.toml --only lock,design,bench,coverage,mutants --out $(CI_ROOT)/$(TOP)_bench -j $(CI_CORES)

# the reset-path check must fail on its case, a register file that enables a register by the gated
# ready
ci-reset-paths-selftest-steps:
	$(MAKE) --no-print-directory CHECKS_ROOT=$(CI_ROOT)/checks check-reset-paths-selftest

# the partition of release 2.2 from an empty build through global placement and the scan stitch
ci-flow-steps:
	rm -rf $(CI_BUILD)
	$(MAKE) BUILD_ROOT=$(CI_BUILD) LEVEL=$(PARTITION) THREADS=$(CI_CORES) scan_stitch

# after the flow, and before the top's flow walks the partition's stages again
ci-equivalence-steps:
	$(MAKE) BUILD_ROOT=$(CI_BUILD) LEVEL=$(PARTITION) THREADS=$(CI_CORES) equivalence EQUIVALENCE_STAGE=5_scan_stitch

ci-early-partition-steps:
	signoff run signoff/$(PARTITION)_2.2.toml --early $(CI_BUILD)/$(PARTITION)/4_global_place.def \
	  --out $(CI_ROOT)/$(PARTITION)_early -j $(CI_CORES)

ci-floorplan-partition-steps:
	$(MAKE) BUILD_ROOT=$(CI_BUILD) LEVEL=$(PARTITION) check-floorplan

# the top placed beside the partition's views, for its floorplan and its early sign-off;
# the views take the partition on to its finished layout in the same build
ci-flow-top-steps:
	$(MAKE) BUILD_ROOT=$(CI_BUILD) LEVEL=$(TOP) THREADS=$(CI_CORES) $(CI_BUILD)/$(TOP)/6_place.odb

ci-early-top-steps:
	signoff run signoff/$(TOP)_2.2.toml --early $(CI_BUILD)/$(TOP)/6_place.def \
	  -D channel_views=$(CI_BUILD)/$(PARTITION)/views --out $(CI_ROOT)/$(TOP)_early -j $(CI_CORES)

ci-floorplan-top-steps:
	$(MAKE) BUILD_ROOT=$(CI_BUILD) LEVEL=$(TOP) check-floorplan

# floorplan and scan targets of the placed level: the partition as global placement and the
# stitch leave it, the top once legalized, because cells stand in the macro halos until then
FLOORPLAN_STAGE = $(if $(filter $(TOP),$(1)),6_place,5_scan_stitch)
FLOORPLAN_DB = $(BUILD)/$(call FLOORPLAN_STAGE,$(LEVEL)).odb
FLOORPLAN_CHAINS = $(BUILD)/scan_chains.txt
FLOORPLAN_SETTINGS =

check-floorplan:
	FLOORPLAN_DB=$(FLOORPLAN_DB) FLOORPLAN_CHAINS=$(FLOORPLAN_CHAINS) FLOORPLAN_SETTINGS=$(FLOORPLAN_SETTINGS) \
	  $(LAYOUT_CMD) scripts/check_floorplan.tcl

# the check must fail with exactly the expected items on copies of both CI databases, each
# broken in one way, and must stop on an unreadable database or chain file; its scan chain
# summaries must show the chains of the file it was given, not the settings' plan
FLOORPLAN_CASE := tests/cases/floorplan

check-floorplan-selftest-steps:
	rm -rf $(CI_ROOT)/floorplan
	$(PYTHON) scripts/check_floorplan.py --build-root $(CI_BUILD) --cases $(FLOORPLAN_CASE) --out $(CI_ROOT)/floorplan \
	  --jobs $(CI_CORES) $(foreach level,$(PARTITION) $(TOP),--level $(level) \
	  $(CI_BUILD)/$(level)/$(call FLOORPLAN_STAGE,$(level)).odb $(CI_BUILD)/$(level)/scan_chains.txt)
