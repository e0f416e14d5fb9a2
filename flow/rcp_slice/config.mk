export DESIGN_NAME = rcp_slice
export PLATFORM    = asap7

export SDC_FILE ?= $(DESIGN_DIR)/../../sdc/rcp_slice.sdc

# LIBRARIES
# LVT is the primary flavour, SLVT is there for repair; the macro has one typical view for both corners.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# FLOORPLAN
export DIE_AREA  = 0 0 80 135.5
export CORE_AREA = 1.08 1.08 78.92 134.42
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/../scripts/slice_floorplan.tcl
export IO_CONSTRAINTS      = $(DESIGN_DIR)/../scripts/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/slice_macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(DESIGN_DIR)/../scripts/slice_pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# PLACEMENT
# A density of 0.70 in place of 0.62 shortened the wires enough to save 284 repair cells at the same setup
# slack (slice-19 against its trial at 0.62).
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../scripts/slice_scan.tcl
# Hold inside the slice read the same in flat timing as alone (+6.3 ps at FF, slice-17 and top-18), and the
# flow's extracted hold within 0.2 ps of sign-off's, so repair keeps 1 ps (the unit is ps).
export HOLD_SLACK_MARGIN = 1
export TNS_END_PERCENT   = 100

# SPARE CELLS
# Groups of spare gates and a scan flop go in after global placement, on a checkerboard of about
# 18 um, so that a metal-only ECO finds each gate within 27 um of any cell. The floorplan note
# derives the mix and the pitch.
export PRE_RESIZE_TCL = $(DESIGN_DIR)/../scripts/spare_cells.tcl
export SPARE_CELLS = INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 \
  OA21x2_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1 \
  SDFHx1_ASAP7_75t_L 1
export SPARE_TIE   = TIELOx1_ASAP7_75t_L L
export SPARE_PITCH = 18 18

# CLOCK TREE
# A BUFx12 tree with a bound on skew, since registers on port paths must stay within 30 ps of the
# mean arrival and clock pins within 60 ps of slew at the typical corner (the unit is ps).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -max_skew 30 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(DESIGN_DIR)/../scripts/slice_cts_pre.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/slice_cts_post.tcl

# GLOBAL ROUTING
# Timing repair after global routing may place hold delay cells too, as after the clock tree.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/hold_repair.tcl
