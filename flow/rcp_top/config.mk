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

# Every macro view goes into both corners. The slice's views come from its own placed database.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(DESIGN_DIR)/../../build/rcp_slice/views/rcp_slice.lef
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(DESIGN_DIR)/../../build/rcp_slice/views/rcp_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(DESIGN_DIR)/../../build/rcp_slice/views/rcp_slice_fast.lib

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
