SLICE_BUILD   ?= $(BUILD_DIR)/rcp_slice
SLICE_SOURCES ?= rtl/common/rcp_pkg.sv \
  $(filter-out rtl/common/rcp_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/slice/*.sv)
SLICE_SDC     ?= sdc/rcp_slice.sdc

SLICE_SYNTH   = $(SLICE_BUILD)/synth
SLICE_NETLIST = $(SLICE_SYNTH)/rcp_slice.v
SLICE_RESULTS = $(SLICE_BUILD)/results
SLICE_EQUIV   = $(SLICE_BUILD)/equivalence

# DFFHQx4 has no scan twin. The platform sets this list after the design's configuration, so it goes on the command line.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/rcp_slice/config.mk) WORK_HOME=$(abspath $(SLICE_BUILD)) \
  RESULTS_DIR=$(abspath $(SLICE_RESULTS)) LOG_DIR=$(abspath $(SLICE_BUILD))/logs \
  REPORTS_DIR=$(abspath $(SLICE_BUILD))/reports OBJECTS_DIR=$(abspath $(SLICE_BUILD))/objects \
  SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) SDC_FILE=$(abspath $(SLICE_SDC)) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)' $(layout_flow_vars) $(slice_route_vars)

# Without these the flow would redo synthesis from the netlist copy at every call.
SLICE_KEEP_SYNTH = -o $(abspath $(SLICE_RESULTS))/1_2_yosys.v -o $(abspath $(SLICE_RESULTS))/1_2_yosys.sdc

.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice ci-slice equiv-slice clean-slice

# SYNTHESIS
# Synthesis and both equivalence references read one copy of the sources. The netlist takes the
# time of that copy, so a source edited while synthesis runs is seen as newer next time.
SLICE_SOURCE_COPY = $(addprefix $(abspath $(SLICE_SYNTH))/rtl/,$(notdir $(SLICE_SOURCES)))

$(SLICE_NETLIST): $(SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl
	rm -rf $(SLICE_SYNTH)
	mkdir -p $(SLICE_SYNTH)/rtl
	cp $(SLICE_SOURCES) $(SLICE_SYNTH)/rtl/
	$(call synthesize,rcp_slice,$(abspath $(SLICE_SYNTH)),$(abspath $(SLICE_SDC)),$(SLICE_SOURCE_COPY))
	touch -r $(SLICE_SYNTH)/rtl $(SLICE_NETLIST)
	$(call synthesis_figures,$(SLICE_SYNTH))

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST)
	$(SLICE_FLOW) synth

synth-slice: $(SLICE_RESULTS)/1_synth.odb

# FLOORPLAN AND PLACEMENT
# The flow does not follow its configuration or hooks, so a change to either starts the layout again
# from the floorplan.
# Hooks of the clock tree and routing restart only their own stages.
SLICE_LAYOUT_INPUTS = flow/rcp_slice/config.mk flow/scripts/spare_cells.tcl $(filter-out %/slice_checks.tcl %/slice_export.tcl %/slice_timing.tcl \
  %/slice_power_sources.tcl %/slice_cts_pre.tcl %/slice_cts_post.tcl, \
  $(wildcard flow/scripts/slice_*.tcl flow/scripts/scan_*.tcl))

floorplan-slice: synth-slice
	if [ -n "$$(find $(SLICE_LAYOUT_INPUTS) -newer $(SLICE_RESULTS)/2_1_floorplan.odb 2>/dev/null)" ]; then \
	  $(SLICE_FLOW) clean_floorplan clean_place clean_cts clean_route clean_finish; \
	fi
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) floorplan

# $(call slice_timing,STAGE): time a stage under the flow's SDC and every mode's
SLICE_MODE_SDCS = $(abspath $(SLICE_SDC) $(filter-out $(SLICE_SDC),$(wildcard sdc/rcp_slice_*.sdc)))
slice_timing = for sdc in $(SLICE_MODE_SDCS); do \
	  $(SLICE_FLOW) $(SLICE_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/scripts/slice_timing.tcl) \
	    TIMING_STAGE=$1 TIMING_SDC=$$sdc RUN_LOG_NAME_STEM=$1_timing_$$(basename $$sdc .sdc) > /dev/null \
	    || { tail -20 $(SLICE_BUILD)/logs/$1_timing_$$(basename $$sdc .sdc).log; exit 1; }; \
	  echo "$1 $$(basename $$sdc .sdc):"; \
	  grep -E '^(worst slack|tns|Design area)' $(SLICE_BUILD)/logs/$1_timing_$$(basename $$sdc .sdc).log; \
	done

place-slice: floorplan-slice
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) place
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/scripts/slice_export.tcl) \
	  EXPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_export
	$(call slice_timing,3_place)

# The later stages call the flow for their own result only; its rules redo any older stage whose
# result is out of date. Edited hooks of the clock tree or routing clear their stage and those after it.
slice_clear_cts = if [ -n "$$(find flow/scripts/slice_cts_*.tcl flow/scripts/hold_repair.tcl flow/scripts/scan_reorder.tcl flow/scripts/macro_clocks.tcl -newer $(SLICE_RESULTS)/4_cts.odb 2>/dev/null)" ]; then \
	  $(SLICE_FLOW) clean_cts clean_route clean_finish; \
	fi
slice_clear_route = if [ -n "$$(find $(SLICE_ROUTE_HOOKS) flow/scripts/hold_repair.tcl -newer $(SLICE_RESULTS)/5_2_route.odb 2>/dev/null)" ]; then \
	  rm -f $(addprefix $(SLICE_RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc); \
	  $(SLICE_FLOW) clean_finish; \
	fi

# The flow's own "cts final" report is written before its POST_CTS hook repairs timing, so
# the figures to read are those of the timing runs below.
cts-slice: floorplan-slice
	$(slice_clear_cts)
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) cts
	$(call slice_timing,4_cts)

# ROUTING AND GDS
# Global routing is judged before detailed routing starts, so the two are separate targets.
grt-slice: floorplan-slice
	$(slice_clear_cts)
	$(slice_clear_route)
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) $(abspath $(SLICE_RESULTS))/5_1_grt.odb
	$(call slice_timing,5_1_grt)

route-slice: floorplan-slice
	$(slice_clear_cts)
	$(slice_clear_route)
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) route
	$(call slice_timing,5_route)

# Sign-off reads the final DEF and GDS; the flow writes the DEF with the router.
final-slice: floorplan-slice
	$(slice_clear_cts)
	$(slice_clear_route)
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) finish
	$(call slice_timing,6_final)

# CI FLOW
# Synthesis, floorplan and global placement, then the checks that stop a landing.
ci-slice: floorplan-slice
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) $(abspath $(SLICE_RESULTS))/3_3_place_gp.odb
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/scripts/slice_checks.tcl) \
	  RUN_LOG_NAME_STEM=3_3_checks

# EQUIVALENCE
# The synthesized netlist is checked against the full RTL. The placed one carries the scan
# chains, so its scan outputs come off both sides and the check holds scan_en at 0.
# Synthesis's stages guide both searches; without them the placed check took 13 minutes, with them 14 s.
SLICE_EQUIV_LIBS = $(foreach flavour,LVT SLVT, \
  $(patsubst %,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_%_$(flavour)_SS_nldm_211120.lib.gz,AO OA SIMPLE) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
SLICE_EQUIV_STAGE ?= 3_3_place_gp

equiv-slice: $(SLICE_NETLIST)
	rm -rf $(SLICE_EQUIV)
	mkdir -p $(SLICE_EQUIV)/synth/ref $(SLICE_EQUIV)/synth/net $(SLICE_EQUIV)/placed/ref $(SLICE_EQUIV)/placed/net
	cp $(SLICE_SYNTH)/ref.v $(SLICE_SYNTH)/ref.v.boxes $(SLICE_SYNTH)/ref.v.found $(SLICE_EQUIV)/synth/ref/
	cp -r $(SLICE_NETLIST) $(SLICE_SYNTH)/stages $(SLICE_EQUIV)/synth/net/
	$(call equivalence_job,$(SLICE_EQUIV)/synth,rcp_slice,ref.v,rcp_slice.v,'net/stages',$(SLICE_EQUIV_LIBS))
	$(call equivalence_check,$(SLICE_EQUIV)/synth)
	test -f $(SLICE_RESULTS)/$(SLICE_EQUIV_STAGE).odb
	$(call equivalence_reference,rcp_slice,$(abspath $(SLICE_EQUIV))/placed/ref,$(SLICE_SOURCE_COPY),scan_out,$(SLICE_EQUIV_LIBS))
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/scripts/slice_export.tcl) \
	  EXPORT_STAGE=$(SLICE_EQUIV_STAGE) EQUIVALENCE_NETLIST=$(abspath $(SLICE_EQUIV))/placed/net/rcp_slice.v \
	  RUN_LOG_NAME_STEM=equivalence_export
	cp -r $(SLICE_SYNTH)/stages $(SLICE_EQUIV)/placed/net/
	$(call equivalence_job,$(SLICE_EQUIV)/placed,rcp_slice,ref.v,rcp_slice.v,'net/stages',$(SLICE_EQUIV_LIBS))
	$(call equivalence_check,$(SLICE_EQUIV)/placed)

clean-slice:
	rm -rf $(SLICE_BUILD)
