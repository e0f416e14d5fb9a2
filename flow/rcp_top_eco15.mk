# ECO OF RELEASE 1.5
# Release 1.4's routed top takes the pending start as a metal-only ECO, on the spare gates and the
# spare flop of one group. Release 1.4's ECO is rebuilt first, as make eco-top makes it, and the
# sources of release 1.5 are a copy with 1.4's patches and then 1.5's.
ECO15_DIR       = $(BUILD_DIR)/eco15
ECO15_SRC       = $(ECO15_DIR)/src
ECO15_PATCHES  ?= $(ECO_PATCHES) eco/rtl_1_5.patch eco/bench_1_5.patch
ECO15_SYNTH     = $(ECO15_DIR)/synth
ECO15_NETLIST   = $(ECO15_SYNTH)/rcp_top.v
ECO15_SOURCES   = $(addprefix $(ECO15_SRC)/,$(TOP_SOURCES))
ECO15_RESULTS   = $(TOP_BUILD)/results/asap7/rcp_top/eco15
ECO15_LOGS      = $(TOP_BUILD)/logs/asap7/rcp_top/eco15
ECO15_REPORTS   = $(TOP_BUILD)/reports/asap7/rcp_top/eco15
ECO15_START     = $(ECO_RESULTS)/6_final.odb

# The ECO edits release 1.4's routed top alone, whose DEF has this hash (run top-21-eco-3).
ECO15_START_SHA256 = ef2bd91b5bc611f236c57858acd87d8458a1048e23314019cee18be9460b30cb
ECO15_FLOW      = $(TOP_FLOW) FLOW_VARIANT=eco15 $(top_eco_vars)
ECO15_VIEWS     = $(TOP_BUILD)/views_eco15

# New wires stay on M2 and M3. Four of the nets that the ECO routes again lose some M4 wire, so M4
# and V3 change all the same; the masks from M5 up stay release 1.4's.
ECO15_TOP_LAYER ?= M3

# The top that sign-off, the project's checks and the hand-off read.
TOP_SIGNOFF_NAME  = rcp_top_eco15
TOP_FINAL_SRC     = $(ECO15_SRC)
TOP_FINAL_RESULTS = $(ECO15_RESULTS)
TOP_FINAL_VIEWS   = $(ECO15_VIEWS)
TOP_FINAL_SIGNOFF = $(BUILD_DIR)/signoff/$(TOP_SIGNOFF_NAME)
TOP_FINAL_DESIGN  = designs/rcp_top_eco15.json
TOP_FINAL_NETLIST = $(ECO15_NETLIST)
TOP_FINAL_CHANGES = $(ECO15_DIR)/changes.txt
top_final_src     = eco15-src
top_final_changes = eco15-changes

.PHONY: eco15-src eco15-synth eco15-top eco15-views eco15-changes

# PATCHED SOURCES
eco15-src:
	$(call eco_sources,$(ECO15_SRC),$(ECO15_PATCHES))

# SYNTHESIS
$(ECO15_NETLIST): $(TOP_SOURCES) $(ECO15_PATCHES) $(TOP_SDC) $(TOP_SLICE_VIEWS)/rcp_slice_slow.lib tools/top_synth.tcl
	$(call eco_synthesis,eco15-src,$(ECO15_SYNTH),$(ECO15_SOURCES))

eco15-synth: $(ECO15_NETLIST)

# ECO
# The script writes the APB chain's list with the spare flop in it. The core chains, the slice feeds
# and the constraints are release 1.4's.
eco15-top:
	test -f $(ECO15_START)
	echo "$(ECO15_START_SHA256)  $(ECO_RESULTS)/6_final.def" | sha256sum --check
	rm -rf $(ECO15_RESULTS) $(ECO15_LOGS) $(ECO15_REPORTS)
	mkdir -p $(ECO15_RESULTS) $(ECO15_LOGS) $(ECO15_REPORTS)
	$(ECO15_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/top_eco_1_5.tcl) ECO_START=$(abspath $(ECO15_START)) \
	  ECO_PROCS=$(abspath flow/scripts/top_eco.tcl) ECO_APB_CHAIN=$(abspath $(ECO_RESULTS))/rcp_top_apb_chain.txt \
	  ECO_TOP_LAYER=$(ECO15_TOP_LAYER) RUN_LOG_NAME_STEM=6_0_eco > /dev/null || { tail -20 $(ECO15_LOGS)/6_0_eco.log; exit 1; }
	grep -E '^eco:' $(ECO15_LOGS)/6_0_eco.log
	cp $(ECO_RESULTS)/6_final.sdc $(ECO15_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ECO15_RESULTS)/6_final.sdc
	cp $(ECO_RESULTS)/rcp_top_core_chains.txt $(ECO_RESULTS)/slice_feeds.tsv $(ECO15_RESULTS)/
	$(ECO15_FLOW) do-6_report do-gds

# VIEWS
eco15_views_session = $(call eco_view_session,$(ECO15_FLOW),$(ECO15_VIEWS),$1)

eco15-views:
	$(call eco_views,$(ECO15_RESULTS),$(ECO15_VIEWS),eco15_views_session)

# CHANGED AREA
# Every new cell, wire and via against release 1.4's routed top, for the DRC windows that must
# cover them.
eco15-changes:
	mkdir -p $(ECO15_DIR)
	python3 scripts/eco_changes.py --start $(ECO_RESULTS)/6_final.def --final $(ECO15_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) --boxes $(TOP_FINAL_CHANGES)

# PATHS OF THE NEW FLOP
# The worst setup and hold paths into the flop's D and SI and into the next chain flop's SI, in
# each mode at SS and FF, with the clock leaf's arrivals and slews, from the top's sign-off folder.
# ECO15_PATHS_BEFORE gives the leaf in release 1.4's.
ECO15_PATHS        ?= $(ECO15_DIR)/paths
ECO15_PATHS_BEFORE ?= $(BUILD_DIR)/signoff/rcp_top_eco
ECO15_FLOP          = spare_6_4_SDFHx1_ASAP7_75t_L_0
ECO15_CHAIN_NEXT    = u_ctrl.u_status_cdc.copy_done$$_DFFE_PP_
ECO15_LEAF          = clknet_leaf_9_pclk

# $(call eco15_paths,SIGNOFF_DIR,PINS,MODE,CORNER,REPORT)
eco15_paths = env ECO_PATHS_MODE=$3 ECO_PATHS_CORNER=$4 ECO_PATHS_SIGNOFF=$(abspath $1) ECO_PATHS_PINS='$2' \
  ECO_PATHS_LEAF=$(ECO15_LEAF) ECO_PATHS_SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  ECO_PATHS_WORK_DIR=$(abspath $5).libraries ECO_PATHS_REPORT=$(abspath $5) \
  openroad -exit -no_init -threads 1 scripts/eco_paths.tcl > $5.log 2>&1 || { tail -5 $5.log; exit 1; }

.PHONY: eco15-paths

eco15-paths:
	rm -rf $(ECO15_PATHS)
	mkdir -p $(ECO15_PATHS)
	for corner in SS FF; do \
	  $(call eco15_paths,$(ECO15_PATHS_BEFORE),$(ECO15_CHAIN_NEXT)/SI,func,$$corner,$(ECO15_PATHS)/before_func_$$corner.txt) & \
	  for mode in func bist shift; do \
	    $(call eco15_paths,$(TOP_FINAL_SIGNOFF),$(ECO15_FLOP)/D $(ECO15_FLOP)/SI $(ECO15_CHAIN_NEXT)/SI,$$mode,$$corner,$(ECO15_PATHS)/$${mode}_$$corner.txt) & \
	  done; \
	done; wait
	for report in $(ECO15_PATHS)/*.txt; do test -f $$report || exit 1; done
	grep -h -E '^(ECO PATHS|slack|leaf)' $(ECO15_PATHS)/*.txt
