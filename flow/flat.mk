# FLAT TIMING
# Both levels are timed as one netlist from their sign-off folders, with the top's resolved SDC of
# each mode and corner, for setup and hold at SS and FF. The target fails when an input is missing
# or any session misses.
FLAT_TOP_OUT   ?= $(TOP_FINAL_SIGNOFF)
FLAT_SLICE_OUT ?= $(BUILD_DIR)/signoff/rcp_slice
FLAT_SDC_DIR   ?= $(SDC_RESOLVED_DIR)/rcp_top
FLAT_DIR       ?= $(BUILD_DIR)/flat
FLAT_MODES     ?= func bist shift

.PHONY: flat-timing

flat-timing:
	mkdir -p $(FLAT_DIR)
	status=0; \
	for corner in SS FF; do \
	  for mode in $(FLAT_MODES); do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	    FLAT_TOP_OUT=$(abspath $(FLAT_TOP_OUT)) FLAT_SLICE_OUT=$(abspath $(FLAT_SLICE_OUT)) \
	      FLAT_SDC_DIR=$(abspath $(FLAT_SDC_DIR)) FLAT_DIR=$(abspath $(FLAT_DIR)) \
	      FLAT_MODE=$$mode FLAT_CORNER=$$corner $(call flat_timing_session,scripts/flat_timing.tcl,$$log) \
	      || status=1; \
	    grep -E '^FLAT' $$log || { tail -5 $$log; status=1; }; \
	  done; \
	done; \
	exit $$status
