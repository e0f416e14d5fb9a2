source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# As for the slice's views: no set_driving_cell, the clock propagated behind the built tree and no
# source latency, so the clk pin gives the top's own insertion delay as its clock tree path.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# TIMING MODEL
# One corner is loaded in this session, so every arc of the view is that corner's.
write_timing_model -library_name rcp_top_$::env(CORNERS) $::env(VIEW_LIB)
