export DESIGN_NAME     = rcp_top
export DESIGN_NICKNAME = rcp_top
export PLATFORM        = asap7

# SYNTHESIS
# The netlist comes from the team's synthesis run, with each slice a black box.
export SYNTH_NETLIST_FILES ?= $(DESIGN_DIR)/../../build/rcp_top/synth/rcp_top.v
export SDC_FILE            ?= $(DESIGN_DIR)/../../sdc/rcp_top.sdc

# CELLS AND CORNERS
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# Every macro view goes into both corners. The slice's views come from its own database.
export SLICE_VIEWS     = $(DESIGN_DIR)/../../build/rcp_slice/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(SLICE_VIEWS)/rcp_slice.lef
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(SLICE_VIEWS)/rcp_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(SLICE_VIEWS)/rcp_slice_fast.lib

# FLOORPLAN
# The die is an L: the bounding box less its northeast quarter, which the link layer takes. The bend
# lies 40 um (the band) above the slices of 135.5 um, as derived in the floorplan note.
export DIE_AREA      = 0 0 264 0 264 175.5 132 175.5 132 351 0 351
export CORE_AREA     = 0 0 264 0 264 175.5 132 175.5 132 351 0 351

# The floorplan script places the slices and the flit buffer. With it set, the flow leaves pin
# placement to the hooks below.
export FOOTPRINT_TCL = $(DESIGN_DIR)/../scripts/top_floorplan.tcl

# Rows end 2 um short of every macro.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID AND PINS
# Pins are placed after the grid, so that none lands under an M7 strap.
export PDN_TCL      = $(DESIGN_DIR)/../scripts/top_pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../scripts/top_post_pdn.tcl

# SCAN
# Flops become scan flops after the floorplan and are stitched by location after global placement.
export POST_FLOORPLAN_TCL    = $(DESIGN_DIR)/../scripts/top_scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/top_scan_stitch.tcl

# PLACEMENT
# The top's rows are under a quarter full. Of single runs at 0.35 to 0.65, 0.45 gave the shortest
# ingress paths.
export PLACE_DENSITY     = 0.45
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SPARE CELLS
# As in the slice, on a checkerboard of about 30 um over the top's logic. The same step pairs each
# tie of the ID register's revision field with a tie of the other polarity.
export PRE_RESIZE_TCL = $(DESIGN_DIR)/../scripts/spare_cells.tcl
export SPARE_CELLS = INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 \
  OA21x2_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1 \
  SDFHx1_ASAP7_75t_L 1
export SPARE_TIE   = TIELOx1_ASAP7_75t_L L
export SPARE_PITCH = 30 30
export REVISION_TIES = *u_revision*u_tie

# CLOCK TREE
# The tree's skew is bounded, or the builder spends it on timing. The constraints are read again
# after the tree, from the file that the flow no longer names by then.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = $(SDC_FILE)
export PRE_CTS_TCL            = $(DESIGN_DIR)/../scripts/top_cts_pre.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/../scripts/top_cts_post.tcl

# Hold is repaired to 2 ps (the unit is ps) here and after detailed routing. On the extracted
# layout the flow's hold slack was within 0.2 ps of sign-off's on the ingress paths that bind
# (top-18), and 2 ps keeps the top at least where release 1.0 left it.
export HOLD_SLACK_MARGIN = 2

# GLOBAL ROUTING
# Timing repair after global routing may place hold delay cells too, as after the clock tree.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/hold_repair.tcl

# FINISH
# The slice's GDS is merged once its own flow has written it. Until then the slice, like the
# register file, stays empty in the top's GDS.
SLICE_GDS = $(wildcard $(SLICE_VIEWS)/rcp_slice.gds)
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*$(if $(SLICE_GDS),,|rcp_slice)

# M8 and M9 have no resistance in the platform, which stops the supply analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/top_final_pre.tcl
