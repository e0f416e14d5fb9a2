# ECO OF RELEASE 1.4
# Release 1.3's routed top takes the fix of the start's acceptance as a metal-only ECO. The RTL and
# the testbench stay those of release 1.3, so make still builds its database; make applies the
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

# The ECO edits release 1.3's routed top alone, whose DEF has this hash (runs top-21 and Release 1.3).
ECO_START_SHA256 = 36957cfb0922c6b94b91969562f9d90a15c9c99724f7cbf5b0b711c159ab5fe8
ECO_FLOW      = $(TOP_FLOW) FLOW_VARIANT=eco $(top_eco_vars)
ECO_VIEWS     = $(TOP_BUILD)/views_eco

.PHONY: eco-src eco-synth eco-top eco-views eco-changes

# PATCHED SOURCES
# The copy is made anew on every call, so that a fault planted in rtl/ reaches it too.
# $(call eco_sources,DIR,PATCHES)
define eco_sources
	rm -rf $1
	mkdir -p $1
	cp -r rtl tb models tests $1/
	for patch in $2; do \
	  patch -d $1 -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
endef

eco-src:
	$(call eco_sources,$(ECO_SRC),$(ECO_PATCHES))

# SYNTHESIS
# The patched RTL, synthesized as the top of release 1.3 was. Sign-off proves the ECO's netlist
# equal to it.
# $(call eco_synthesis,SOURCES_TARGET,SYNTH_DIR,SOURCES)
define eco_synthesis
	$(MAKE) --no-print-directory $1
	mkdir -p $2
	$(call synthesize_top,$(abspath $2),$(abspath $(TOP_SDC)),$(abspath $(TOP_SLICE_VIEWS)/rcp_slice_slow.lib),$(abspath $3))
	$(call synthesis_figures,$2)
endef

$(ECO_NETLIST): $(TOP_SOURCES) $(ECO_PATCHES) $(TOP_SDC) $(TOP_SLICE_VIEWS)/rcp_slice_slow.lib tools/top_synth.tcl
	$(call eco_synthesis,eco-src,$(ECO_SYNTH),$(ECO_SOURCES))

eco-synth: $(ECO_NETLIST)

# ECO
# The script edits release 1.3's routed database, and the flow's final report and GDS merge finish
# it as a variant of its own. Scan chains, slice feeds and constraints are those of release 1.3.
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
# release 1.3's. Pins and outline are frozen, so the abstracts stay release 1.3's.
# $(call eco_view_session,FLOW,DIR,SCRIPT)
eco_view_session = $1 $(TOP_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/scripts/$3.tcl) LOG_DIR=$(abspath $2) \
  VIEW_DIR=$(abspath $2) VIEW_SDC=$(abspath $2)/rcp_top_views.sdc VIEW_TECH_LEF=$(abspath $2)/rcp_top_overlap.lef

# $(call eco_views,RESULTS,DIR,SESSION)
define eco_views
	test -f $1/6_final.odb
	test -f $(TOP_VIEWS)/rcp_top.lef
	rm -rf $2
	mkdir -p $2
	cp $(TOP_VIEWS)/rcp_top.lef $(TOP_VIEWS)/rcp_top_overlap.lef $2/
	grep -v set_driving_cell $(TOP_SDC) > $2/rcp_top_views.sdc
	$(call top_timing_views,$3,$2)
endef

eco_views_session = $(call eco_view_session,$(ECO_FLOW),$(ECO_VIEWS),$1)

eco-views:
	$(call eco_views,$(ECO_RESULTS),$(ECO_VIEWS),eco_views_session)

# CHANGED AREA
# Every new cell, wire and via of the ECO against release 1.3's routed top, for the DRC windows
# that must cover them. Wires taken away lie beside the new ones of their nets.
ECO_CHANGES = $(ECO_DIR)/changes.txt

eco-changes:
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_changes.py --start $(TOP_RESULTS)/6_final.def --final $(ECO_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) --boxes $(ECO_CHANGES)
