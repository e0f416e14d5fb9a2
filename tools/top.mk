# SYNTHESIS OF THE TOP
# $(call synthesize_top,OUT_DIR,SDC,SLICE_LIBERTY,SOURCES)
synthesize_top = SYNTH_THREADS=$(TOOL_THREADS) gatesyn --run-record $1/synth.run.json \
  $(abspath $(TOOLS_DIR))/top_synth.tcl $1 $2 $3 $4 > $1/synth.log 2>&1 || { tail -30 $1/synth.log; exit 1; }

# LAYOUT OF THE TOP
# The router's own settings, which the top's first hook after placement applies and the database
# keeps. Its repair would buffer nets into and over the slices against crosstalk, which no sign-off
# limit asks for: 11,759 buffers after global routing. The floorplan's hook sources the lane layers,
# and the router's hold repair runs after detailed routing.
TOP_ROUTE_HOOKS = $(abspath $(TOOLS_DIR))/top_route_post.tcl
top_layout_vars = TOP_ROUTER_SETTINGS='set_signoff_parts -noise_cures 0' \
  TOP_ROUTER_HOOK=$(abspath $(TOOLS_DIR))/top_lanes.tcl POST_DETAIL_ROUTE_TCL=$(TOP_ROUTE_HOOKS)

# FLAT TIMING
# $(call flat_timing_session,SCRIPT,LOG), with the script's settings in the environment
flat_timing_session = laypnr -exit -no_init -threads $(TOOL_THREADS) $1 > $2 2>&1

# ECO OF THE TOP
# The ECO's detailed route drops the router's own layer setting on the routed nets first.
top_eco_vars = ECO_ROUTER_HOOK=$(abspath $(TOOLS_DIR))/top_eco_route.tcl
