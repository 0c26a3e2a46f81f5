# Builds of the earlier releases, kept for the record and included by no make file: the 1.x line
# (release 1.1 by the flow, 1.2 by its engineering change, 1.3 by its metal-only change, with the
# reverse patches of mk/release.mk and the change scripts of mk/eco.mk and mk/metal.mk) and the
# rebuilds of releases 2.0 and 2.1. Their RTL is not that of rtl/ since release 2.2, so they run
# at commit 4016162, whose Makefile includes them; that commit's README gives the commands.

# releases 2.1 and 2.0: both levels built by the flow from rtl/, with their hand-off views;
# release 2.0 under a build root of its own, with its settings
.PHONY: release-2.1 release-2.0 line-2-release
release-2.1:
	$(MAKE) RELEASE=2.1 line-2-release

release-2.0:
	$(MAKE) BUILD_ROOT=$(BUILD_ROOT)/v2.0 RELEASE=2.0 line-2-release

line-2-release:
	$(MAKE) LEVEL=$(PARTITION) finish views
	$(MAKE) LEVEL=$(TOP) finish handoff

# release 2.1 was signed off by the signoff target of that commit's Makefile, with the
# configurations dac_channel_2.1 and dac_serializer_2.1

# the 1.x line under a build root of its own: 1.1 by the flow from its copy of the sources, 1.2 by
# engineering change 1.2 on it, 1.3 by the metal-only change on 1.2
LINE_1_ROOT ?= $(BUILD_ROOT)/v1
LINE_1_TARGETS := release-1.1 release-1.2 release-1.3 signoff-base signoff-eco signoff-1.3
.PHONY: $(LINE_1_TARGETS) $(addprefix line-1-,$(LINE_1_TARGETS))
# the source list is exported, so the line's own is given on the command line
$(LINE_1_TARGETS):
	$(MAKE) BUILD_ROOT=$(LINE_1_ROOT) RELEASE_LINE=1 RTL_FILES="$(addprefix $(RELEASE_ROOT)/1.1/,$(RTL_NAMES_1))" line-1-$@

line-1-release-1.1:
	$(MAKE) LEVEL=$(PARTITION) finish views
	$(MAKE) LEVEL=$(TOP) finish handoff

line-1-release-1.2: line-1-release-1.1
	$(MAKE) LEVEL=$(PARTITION) eco
	$(MAKE) LEVEL=$(TOP) eco
	$(MAKE) eco-handoff

line-1-release-1.3: line-1-release-1.2
	$(MAKE) LEVEL=$(TOP) metal
	$(MAKE) metal-handoff

# release 1.3: the partition's release 1.2 configuration and the top's metal configuration sign it
# off, and the own checks follow
LINE_1_CONFIGURATIONS := $(PARTITION)_eco $(TOP)_metal
line-1-signoff-1.3: line-1-release-1.3
	@failed=0; \
	for configuration in $(LINE_1_CONFIGURATIONS); do \
	  signoff run signoff/$$configuration.toml $(SIGNOFF_FLAGS) > $(BUILD_ROOT)/signoff_$$configuration.log 2>&1; \
	  verdict=$$(grep -E -o "SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR).*" $(BUILD_ROOT)/signoff_$$configuration.log | tail -1); \
	  echo "$$configuration: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	$(MAKE) --no-print-directory metal-checks || failed=1; \
	test $$failed = 0

# release 1.2 alone, as its own configurations sign it off
line-1-signoff-eco: line-1-release-1.2
	@failed=0; \
	for level in $(PARTITION) $(TOP); do \
	  signoff run signoff/$${level}_eco.toml $(SIGNOFF_FLAGS) > $(BUILD_ROOT)/signoff_$${level}_eco.log 2>&1; \
	  verdict=$$(grep -E -o "SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR).*" $(BUILD_ROOT)/signoff_$${level}_eco.log | tail -1); \
	  echo "$${level}-eco: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	$(MAKE) --no-print-directory eco-checks || failed=1; \
	test $$failed = 0

# release 1.1 alone, as its own configurations sign it off
line-1-signoff-base: line-1-release-1.1
	@failed=0; \
	for level in $(PARTITION) $(TOP); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) > $(BUILD_ROOT)/signoff_$$level.log 2>&1; \
	  verdict=$$(grep -E -o "SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR).*" $(BUILD_ROOT)/signoff_$$level.log | tail -1); \
	  echo "$$level: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	$(MAKE) --no-print-directory checks || failed=1; \
	test $$failed = 0
