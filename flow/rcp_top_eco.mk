# ECO OF RELEASE 1.2
# Release 1.1's routed top takes the fixes of the control block's crossings as an ECO. The RTL and
# the testbench stay those of release 1.1, so make still builds its database; make applies the
# patches in eco/ to a copy, which the ECO's synthesis and sign-off read.
ECO_DIR       = $(BUILD_DIR)/eco
ECO_SRC       = $(ECO_DIR)/src
ECO_PATCHES  ?= eco/rtl.patch eco/bench.patch
ECO_SYNTH     = $(ECO_DIR)/synth
ECO_NETLIST   = $(ECO_SYNTH)/rcp_top.v
ECO_SOURCES   = $(addprefix $(ECO_SRC)/,$(TOP_SOURCES))
ECO_RESULTS   = $(TOP_BUILD)/results/asap7/rcp_top/eco
ECO_LOGS      = $(TOP_BUILD)/logs/asap7/rcp_top/eco
ECO_REPORTS   = $(TOP_BUILD)/reports/asap7/rcp_top/eco
ECO_START     = $(TOP_RESULTS)/6_final.odb

# The ECO edits release 1.1's routed top alone, whose DEF has this hash (runs top-20 and Release 1.1).
ECO_START_SHA256 = d3552dc7ade784d6b562420ab59ad91f8f0864912f10ad51a9407d94f2badc63
ECO_FLOW      = $(TOP_FLOW) FLOW_VARIANT=eco $(top_eco_vars)
ECO_VIEWS     = $(TOP_BUILD)/views_eco

# The top that sign-off, the project's checks and the hand-off read.
TOP_SIGNOFF_NAME  = rcp_top_eco
TOP_FINAL_RESULTS = $(ECO_RESULTS)
TOP_FINAL_VIEWS   = $(ECO_VIEWS)
TOP_FINAL_SIGNOFF = $(BUILD_DIR)/signoff/$(TOP_SIGNOFF_NAME)

.PHONY: eco-src eco-synth eco-top eco-views eco-changes

# PATCHED SOURCES
# The copy is made anew on every call, so that a fault planted in rtl/ reaches it too.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done

# SYNTHESIS
# The patched RTL, synthesized as the top of release 1.1 was. Sign-off proves the ECO's netlist
# equal to it.
$(ECO_NETLIST): $(TOP_SOURCES) $(ECO_PATCHES) $(TOP_SDC) $(TOP_SLICE_VIEWS)/rcp_slice_slow.lib tools/top_synth.tcl
	$(MAKE) --no-print-directory eco-src
	mkdir -p $(ECO_SYNTH)
	$(call synthesize_top,$(abspath $(ECO_SYNTH)),$(abspath $(TOP_SDC)),$(abspath $(TOP_SLICE_VIEWS)/rcp_slice_slow.lib),$(abspath $(ECO_SOURCES)))
	$(call synthesis_figures,$(ECO_SYNTH))

eco-synth: $(ECO_NETLIST)

# ECO
# The script edits release 1.1's routed database, and the flow's final report and GDS merge finish
# it as a variant of its own. The scan chains and the slice feeds are those of release 1.1.
eco-top:
	test -f $(ECO_START)
	echo "$(ECO_START_SHA256)  $(TOP_RESULTS)/6_final.def" | sha256sum --check
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/top_eco.tcl) ECO_START=$(abspath $(ECO_START)) \
	  RUN_LOG_NAME_STEM=6_0_eco > /dev/null || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep -E '^eco:' $(ECO_LOGS)/6_0_eco.log
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(TOP_RESULTS)/rcp_top_core_chains.txt $(TOP_RESULTS)/rcp_top_apb_chain.txt $(TOP_RESULTS)/slice_feeds.tsv $(ECO_RESULTS)/
	$(ECO_FLOW) do-6_report do-gds

# VIEWS
# The top's timing views are written again from the ECO's database, as make top-views writes
# release 1.1's. Pins and outline are frozen, so the abstract stays release 1.1's.
eco_views = $(ECO_FLOW) $(TOP_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/scripts/$1.tcl) LOG_DIR=$(abspath $(ECO_VIEWS)) \
  VIEW_DIR=$(abspath $(ECO_VIEWS)) VIEW_SDC=$(abspath $(ECO_VIEWS))/rcp_top_views.sdc

eco-views:
	test -f $(ECO_RESULTS)/6_final.odb
	test -f $(TOP_VIEWS)/rcp_top.lef
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	cp $(TOP_VIEWS)/rcp_top.lef $(TOP_VIEWS)/rcp_top_overlap.lef $(ECO_VIEWS)/
	grep -v set_driving_cell $(TOP_SDC) > $(ECO_VIEWS)/rcp_top_views.sdc
	$(call eco_views,top_views) CORNERS=slow VIEW_LIB=$(abspath $(ECO_VIEWS))/rcp_top_slow.lib RUN_LOG_NAME_STEM=views_slow
	$(call eco_views,top_views) CORNERS=fast VIEW_LIB=$(abspath $(ECO_VIEWS))/rcp_top_fast.lib RUN_LOG_NAME_STEM=views_fast
	$(call eco_views,top_views) CORNERS=typ TYP_LIB_FILES='$(TOP_VIEWS_TYP_LIBS)' \
	  VIEW_LIB=$(abspath $(ECO_VIEWS))/rcp_top_typ.lib RUN_LOG_NAME_STEM=views_typ
	$(call eco_views,top_views_check) VIEW_TECH_LEF=$(abspath $(ECO_VIEWS))/rcp_top_overlap.lef \
	  VIEW_LEF=$(abspath $(ECO_VIEWS))/rcp_top.lef VIEW_WRAPPER=$(abspath $(ECO_VIEWS))/rcp_top_wrapper.v \
	  RUN_LOG_NAME_STEM=views_check
	grep -E '^views:' $(ECO_VIEWS)/views_check.log
	! grep -E '^(\[ERROR|\[WARNING)' $(ECO_VIEWS)/views_check.log

# CHANGED AREA
# The new cells and the new wires and vias of the ECO, against release 1.1's routed top, for the DRC
# windows that must cover them.
ECO_CHANGES = $(ECO_DIR)/changes.txt

eco-changes:
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_changes.py --start $(TOP_RESULTS)/6_final.def --final $(ECO_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) --boxes $(ECO_CHANGES)
