# PEAK RATE BENCH
# The derivative's top level at W = 256 with no bank conflicts and cor_tready high, on its copy of
# the sources. The unmended run patches a copy of its own without the lanes' deeper result buffer
# and passes only when the bench runs there and fails on the rate alone.
PEAK_RATE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

PEAK_RATE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PEAK_RATE_BUILD := $(abspath build/peak-rate)
PEAK_RATE_DEPTH_PATCH := derivative/c8/rtl_result_depth.patch
PEAK_RATE_UNMENDED := $(PEAK_RATE_BUILD)/unmended/source
PEAK_RATE_UNMENDED_PATCHES = $(filter-out $(PEAK_RATE_DEPTH_PATCH),$(C8_PATCHES))

.PHONY: test-c8-peak-rate c8-peak-rate-unmended

test-c8-peak-rate: c8-source
	FLOW_HOME=$(FLOW_HOME) RTL=$(abspath $(C8_SOURCE))/rtl OUT=$(PEAK_RATE_BUILD)/c8 $(PEAK_RATE_DIR)/run.sh

# The copy is made as derivative/c8.mk makes the derivative's, less the one patch.
c8-peak-rate-unmended:
	@test -n "$(filter $(PEAK_RATE_DEPTH_PATCH),$(C8_PATCHES))" \
	  || { echo "PEAK RATE UNMENDED FAIL: $(PEAK_RATE_DEPTH_PATCH) is not a patch of the derivative"; exit 1; }
	rm -rf $(PEAK_RATE_UNMENDED)
	mkdir -p $(PEAK_RATE_UNMENDED)
	cp -r $(C8_FOLDERS) $(PEAK_RATE_UNMENDED)/
	for patch_file in $(PEAK_RATE_UNMENDED_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -d $(PEAK_RATE_UNMENDED) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	test -z "$$(find $(PEAK_RATE_UNMENDED) -name '*.rej' -o -name '*.orig')"
	FLOW_HOME=$(FLOW_HOME) RTL=$(PEAK_RATE_UNMENDED)/rtl OUT=$(PEAK_RATE_BUILD)/unmended/bench $(PEAK_RATE_DIR)/run.sh; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "PEAK RATE UNMENDED PASS: without $(PEAK_RATE_DEPTH_PATCH) the bench fails on the rate alone"; \
	  else \
	    echo "PEAK RATE UNMENDED FAIL: without $(PEAK_RATE_DEPTH_PATCH) the bench ended with status $$status, not a rate failure"; \
	    exit 1; \
	  fi

.DEFAULT_GOAL := $(PEAK_RATE_DEFAULT_GOAL)
