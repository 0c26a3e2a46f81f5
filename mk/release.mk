# the sources of the earlier releases: rtl/, tb/ and model/ hold release 2.0, and a reverse patch
# takes a copy back one release; each copy writes its test cases with its own model. Each patch is
# git diff's output from one release's rtl/, tb/ and model/ to the release before, with the path
# from which that release's bench reads its cases set to its own copy
RELEASE_PATCHES := eco/release_1.3.patch eco/release_1.2.patch eco/release_1.1.patch
RELEASE_COPIED := $(shell git ls-files rtl tb model tests/cases 2>/dev/null)
RELEASE_SOURCES := $(foreach release,1.1 1.2 1.3,$(addprefix $(RELEASE_ROOT)/$(release)/,$(RTL_NAMES_1) \
  tb/dac_channel_tb.sv tb/dac_serializer_tb.sv model/dac_model.py))

.PHONY: release-sources

release-sources: $(RELEASE_ROOT)/source.sum

$(RELEASE_SOURCES): $(RELEASE_ROOT)/source.sum ;

$(RELEASE_ROOT)/source.sum: $(RELEASE_PATCHES) $(RELEASE_COPIED) FORCE
	$(call input_sum,release)
	@if [ ! -f $(RELEASE_ROOT)/ready ] || [ $@ -nt $(RELEASE_ROOT)/ready ]; then \
	  rm -rf $(RELEASE_ROOT)/1.3 $(RELEASE_ROOT)/1.2 $(RELEASE_ROOT)/1.1 $(RELEASE_ROOT)/ready; \
	  newer=.; \
	  for release in 1.3 1.2 1.1; do \
	    copy=$(RELEASE_ROOT)/$$release; \
	    mkdir -p $$copy/tests && cp -r $$newer/rtl $$newer/tb $$newer/model $$copy/ && cp -r tests/cases $$copy/tests/ && \
	    patch -s -d $$copy -p1 --no-backup-if-mismatch < eco/release_$$release.patch && \
	    (cd $$copy && $(PYTHON) model/gen_cases.py > gen_cases.log) || exit 1; \
	    newer=$$copy; \
	  done; \
	  touch $(RELEASE_ROOT)/ready; \
	fi
	@test -f $(RELEASE_ROOT)/ready
