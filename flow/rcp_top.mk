include tools/top.mk

TOP_BUILD   ?= $(BUILD_DIR)/rcp_top
TOP_SOURCES ?= rtl/common/rcp_pkg.sv \
  $(filter-out rtl/common/rcp_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv)
TOP_SDC     ?= sdc/rcp_top.sdc

# The slices are hardened: the top reads their abstract and timing views, written from the
# slice's placed database into the folder that the top's configuration names.
TOP_SLICE_VIEWS = $(BUILD_DIR)/rcp_slice/views

TOP_SYNTH   = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_SYNTH)/rcp_top.v
TOP_RESULTS = $(TOP_BUILD)/results/asap7/rcp_top/base
TOP_LOGS    = $(TOP_BUILD)/logs/asap7/rcp_top/base

TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/rcp_top/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' $(layout_flow_vars) $(top_layout_vars)

TOP_KEEP_SYNTH = -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

# The top that sign-off, the project's checks and the hand-off read.
TOP_SIGNOFF_NAME  = rcp_top
TOP_FINAL_SRC     = .
TOP_FINAL_RESULTS = $(TOP_RESULTS)
TOP_FINAL_VIEWS   = $(TOP_VIEWS)
TOP_FINAL_SIGNOFF = $(BUILD_DIR)/signoff/$(TOP_SIGNOFF_NAME)
TOP_FINAL_DESIGN  = designs/rcp_top.json
TOP_FINAL_NETLIST = $(TOP_NETLIST)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top finish-top top-power-sources slice-views top-views \
  slice-power-sources picture-top clean-top

# SLICE VIEWS
# Abstract and timing views of the slice, each corner in a session of its own, from its final
# database once there is one, else from its placed one. The final GDS goes beside them.
TOP_SLICE_STAGE ?= $(if $(wildcard $(SLICE_RESULTS)/6_final.odb),6_final,3_place)

slice-views:
	mkdir -p $(TOP_SLICE_VIEWS)
	rm -f $(TOP_SLICE_VIEWS)/rcp_slice.gds
	if [ "$(TOP_SLICE_STAGE)" = 6_final ]; then cp $(SLICE_RESULTS)/6_final.gds $(TOP_SLICE_VIEWS)/rcp_slice.gds; fi
	grep -v set_driving_cell $(SLICE_SDC) > $(TOP_SLICE_VIEWS)/rcp_slice_views.sdc
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/scripts/top_slice_views.tcl) \
	  VIEW_STAGE=$(TOP_SLICE_STAGE) VIEW_SDC=$(abspath $(TOP_SLICE_VIEWS)/rcp_slice_views.sdc) CORNERS=slow \
	  VIEW_LIB=$(abspath $(TOP_SLICE_VIEWS)/rcp_slice_slow.lib) VIEW_LEF=$(abspath $(TOP_SLICE_VIEWS)/rcp_slice.lef) \
	  RUN_LOG_NAME_STEM=views_slow
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/scripts/top_slice_views.tcl) \
	  VIEW_STAGE=$(TOP_SLICE_STAGE) VIEW_SDC=$(abspath $(TOP_SLICE_VIEWS)/rcp_slice_views.sdc) CORNERS=fast \
	  VIEW_LIB=$(abspath $(TOP_SLICE_VIEWS)/rcp_slice_fast.lib) RUN_LOG_NAME_STEM=views_fast
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/scripts/top_slice_views.tcl) \
	  VIEW_STAGE=$(TOP_SLICE_STAGE) VIEW_SDC=$(abspath $(TOP_SLICE_VIEWS)/rcp_slice_views.sdc) CORNERS=typ \
	  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  VIEW_LIB=$(abspath $(TOP_SLICE_VIEWS)/rcp_slice_typ.lib) RUN_LOG_NAME_STEM=views_typ

# SYNTHESIS
$(TOP_NETLIST): $(TOP_SOURCES) $(TOP_SDC) $(TOP_SLICE_VIEWS)/rcp_slice_slow.lib tools/top_synth.tcl
	mkdir -p $(TOP_SYNTH)
	$(call synthesize_top,$(abspath $(TOP_SYNTH)),$(abspath $(TOP_SDC)),$(abspath $(TOP_SLICE_VIEWS)/rcp_slice_slow.lib),$(abspath $(TOP_SOURCES)))
	$(call synthesis_figures,$(TOP_SYNTH))

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST)
	$(TOP_FLOW) synth

synth-top: $(TOP_RESULTS)/1_synth.odb

# FLOORPLAN AND PLACEMENT
# As for the slice, a changed configuration, hook or slice abstract starts the layout again from the floorplan.
TOP_LAYOUT_INPUTS = flow/rcp_top/config.mk flow/scripts/spare_cells.tcl $(TOP_SLICE_VIEWS)/rcp_slice.lef \
  $(addprefix flow/scripts/,top_floorplan.tcl top_pdn.tcl top_post_pdn.tcl top_pins.tcl top_query.tcl \
  top_scan_swap.tcl top_scan_stitch.tcl) $(wildcard flow/scripts/scan_*.tcl) tools/top_lanes.tcl

# $(call top_timing,STAGE): time a stage under every mode's constraints
top_timing = for sdc in $(abspath $(wildcard sdc/rcp_top_*.sdc)); do \
	  $(TOP_FLOW) $(TOP_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/scripts/slice_timing.tcl) \
	    TIMING_STAGE=$1 TIMING_SDC=$$sdc RUN_LOG_NAME_STEM=$1_timing_$$(basename $$sdc .sdc) > /dev/null \
	    || { tail -20 $(TOP_LOGS)/$1_timing_$$(basename $$sdc .sdc).log; exit 1; }; \
	  echo "$1 $$(basename $$sdc .sdc):"; \
	  grep -E '^(worst slack|tns|Design area)' $(TOP_LOGS)/$1_timing_$$(basename $$sdc .sdc).log; \
	done

floorplan-top: synth-top
	if [ -n "$$(find $(TOP_LAYOUT_INPUTS) -newer $(TOP_RESULTS)/2_1_floorplan.odb 2>/dev/null)" ]; then \
	  $(TOP_FLOW) clean_floorplan clean_place; \
	fi
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) floorplan

place-top: floorplan-top
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) place
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/scripts/slice_export.tcl) \
	  EXPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_export
	$(call top_timing,3_place)

# CLOCK TREE AND ROUTING
# Each target builds its stage again from the database that the stage before saved, and drops the
# later ones. None asks for placement again, which a new slice view would send back to synthesis.
cts-top:
	$(TOP_FLOW) clean_cts clean_route clean_finish
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) cts
	$(call top_timing,4_cts)

grt-top:
	$(TOP_FLOW) clean_route clean_finish
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) grt
	grep -E 'Total|^M[0-9]' $(TOP_BUILD)/reports/asap7/rcp_top/base/congestion.rpt 2>/dev/null | tail -12 || true
	$(call top_timing,5_1_grt)

route-top:
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) route

# The final report writes the DEF that sign-off reads, and the GDS merges the slice's own.
finish-top:
	$(TOP_FLOW) clean_finish
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) finish

# TOP VIEWS
# The top's own abstract and timing views for the chip, written like the slice's from an SDC without
# set_driving_cell, each corner in a session of its own, from the routed database with the slices'
# views. The last session reads them back and links a wrapper of rcp_top.
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEWS_TYP_LIBS = $$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $$(SLICE_VIEWS)/rcp_slice_typ.lib

top_views = $(TOP_FLOW) $(TOP_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/scripts/$1.tcl) LOG_DIR=$(abspath $(TOP_VIEWS)) \
  VIEW_DIR=$(abspath $(TOP_VIEWS)) VIEW_SDC=$(abspath $(TOP_VIEWS))/rcp_top_views.sdc \
  VIEW_TECH_LEF=$(abspath $(TOP_VIEWS))/rcp_top_overlap.lef

# $(call top_timing_views,SESSION,DIR): the timing views of each corner, then the read-back, where
# SESSION is the macro that runs a script in the flow with the folder's settings
define top_timing_views
	$(call $1,top_views) CORNERS=slow VIEW_LIB=$(abspath $2)/rcp_top_slow.lib RUN_LOG_NAME_STEM=views_slow
	$(call $1,top_views) CORNERS=fast VIEW_LIB=$(abspath $2)/rcp_top_fast.lib RUN_LOG_NAME_STEM=views_fast
	$(call $1,top_views) CORNERS=typ TYP_LIB_FILES='$(TOP_VIEWS_TYP_LIBS)' \
	  VIEW_LIB=$(abspath $2)/rcp_top_typ.lib RUN_LOG_NAME_STEM=views_typ
	$(call $1,top_views_check) VIEW_LEF=$(abspath $2)/rcp_top.lef \
	  VIEW_WRAPPER=$(abspath $2)/rcp_top_wrapper.v RUN_LOG_NAME_STEM=views_check
	grep -E '^views:' $2/views_check.log
	! grep -E '^(\[ERROR|\[WARNING)' $2/views_check.log
endef

top-views:
	test -f $(TOP_RESULTS)/6_final.odb
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(TOP_SDC) > $(TOP_VIEWS)/rcp_top_views.sdc
	$(call top_views,top_views_lef) VIEW_LEF=$(abspath $(TOP_VIEWS))/rcp_top.lef RUN_LOG_NAME_STEM=views_lef
	$(call top_timing_views,top_views,$(TOP_VIEWS))

# TOP POWER SOURCES
# The top's IR analysis is fed at the chip's bumps over the M9 mesh, as derived in the floorplan
# note. This rewrites the [power] section, the last of the part of the top's sign-off configuration
# that release 1.3 and its ECO share, from the final DEF.
TOP_POWER_CONFIG = signoff/rcp_top_common.toml
TOP_BUMP_PITCH   = 40
TOP_BUMP_PAD     = 16

top-power-sources:
	tclsh flow/scripts/top_power_sources.tcl $(TOP_RESULTS)/6_final.def $(TOP_BUMP_PITCH) $(TOP_BUMP_PAD) \
	  > $(TOP_RESULTS)/rcp_top_power.toml
	test "$$(grep -E '^\[' $(TOP_POWER_CONFIG) | tail -1)" = "[power]"
	sed -i '/^\[power\]/,$$d' $(TOP_POWER_CONFIG)
	cat $(TOP_RESULTS)/rcp_top_power.toml >> $(TOP_POWER_CONFIG)

# SUPPLY STUDY
# The top's drop with its bumps twice as far apart in x and y, for integration. The ir check runs on a
# copy of the sign-off configuration whose [power] section has the sparser bumps; its figures are
# information and are not judged.
TOP_STUDY_PITCH = 80
TOP_STUDY_DIR   = $(TOP_BUILD)/supply_study
TOP_STUDY_OUT   = $(BUILD_DIR)/signoff_supply_study

top-supply-study:
	rm -rf $(TOP_STUDY_DIR)
	mkdir -p $(TOP_STUDY_DIR)
	sed '/^\[power\]/,$$d' $(TOP_POWER_CONFIG) > $(TOP_STUDY_DIR)/rcp_top_common.toml
	tclsh flow/scripts/top_power_sources.tcl $(TOP_RESULTS)/6_final.def $(TOP_STUDY_PITCH) $(TOP_BUMP_PAD) \
	  >> $(TOP_STUDY_DIR)/rcp_top_common.toml
	sed 's|signoff/rcp_top_common.toml|$(TOP_STUDY_DIR)/rcp_top_common.toml|' signoff/rcp_top.toml > $(TOP_STUDY_DIR)/rcp_top.toml
	signoff run $(TOP_STUDY_DIR)/rcp_top.toml --only ir -j 4 --out $(TOP_STUDY_OUT) > $(TOP_STUDY_DIR)/ir.log 2>&1; \
	  grep -E 'ir|SIGNOFF' $(TOP_STUDY_DIR)/ir.log | tail -8
	grep -h -E '^(Worstcase IR drop|Percentage drop)' $(TOP_STUDY_OUT)/ir/VDD.log $(TOP_STUDY_OUT)/ir/VSS.log
	-python3 scripts/ir_split.py --slice $(IR_SLICE_OUT) --top $(TOP_STUDY_OUT) --limit $(IR_LIMIT_PCT)

# SLICE POWER SOURCES
# The slice's IR analysis is fed where the top's M7 straps cross its M6 straps. This rewrites the
# [power] section, the last of the slice's sign-off configuration, from the top's floorplan and the
# slice's final layout, whose straps sign-off reads.
SLICE_POWER_CONFIG = signoff/rcp_slice.toml

slice-power-sources:
	tclsh flow/scripts/slice_power_sources.tcl $(TOP_RESULTS)/slice_feeds.tsv $(SLICE_RESULTS)/6_final.def \
	  > $(TOP_RESULTS)/rcp_slice_power.toml
	test "$$(grep -E '^\[' $(SLICE_POWER_CONFIG) | tail -1)" = "[power]"
	sed -i '/^\[power\]/,$$d' $(SLICE_POWER_CONFIG)
	cat $(TOP_RESULTS)/rcp_slice_power.toml >> $(SLICE_POWER_CONFIG)

# PICTURE
# OpenROAD draws the routed top of the release wide enough for every cell to show, and KLayout
# scales it down.
TOP_PICTURE = doc/images/rcp_top_routed.png

picture-top:
	QT_QPA_PLATFORM=offscreen PICTURE_SLICE_LEF=$(TOP_SLICE_VIEWS)/rcp_slice.lef PICTURE_DEF=$(TOP_FINAL_RESULTS)/6_final.def \
	  PICTURE_WIDTH=1400 PICTURE_FILE=$(abspath $(TOP_FINAL_RESULTS))/6_final.png \
	  openroad -exit -no_init flow/scripts/top_picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_IN=$(TOP_FINAL_RESULTS)/6_final.png PICTURE_WIDTH=900 PICTURE_OUT=$(TOP_PICTURE) \
	  PICTURE_NOTE="rcp_top after routing, drawn by make picture-top" \
	  klayout -zz -r flow/scripts/picture_shrink.py

clean-top:
	rm -rf $(TOP_BUILD)
