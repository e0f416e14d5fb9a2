source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# CONSTRAINTS
# The constraints leave out set_driving_cell, which the model would count into every arc. Behind a
# built tree the clock is propagated, so the arcs hold the slice's own insertion delay and its clk
# pin gives that delay as its clock tree path, which the top's tree builder balances against.
set ::clock_tree_built [regexp {^[4-6]_} $::env(VIEW_STAGE)]
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# PARASITICS
# A routed stage is read with the flow's own extraction of it.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# One corner is loaded in this session, so every arc of the view is that corner's.
write_timing_model -library_name rcp_slice_$::env(CORNERS) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
