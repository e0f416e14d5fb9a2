# Time a stage of the slice under the constraints of one mode, at the slow corner for setup and the fast one for hold.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage 3_place
if { [info exists ::env(TIMING_STAGE)] } {
  set stage $::env(TIMING_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Placement estimates up to the clock tree, the global routes after global routing and extraction once routed.
if { [regexp {^5_1_} $stage] } {
  read_guides $::env(RESULTS_DIR)/route.guide
}
proc annotate_parasitics { stage } {
  if { [regexp {^5_1_} $stage] } {
    estimate_parasitics -global_routing
  } elseif { [regexp {^(5_2|5_route|6_)} $stage] } {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  } else {
    estimate_parasitics -placement
  }
}

# CONSTRAINTS
# From the clock tree on, the constraints propagate the clock and count port delays from the mean
# arrival, which needs the wires. The loads that the SDC sets are timed only once the wires are read again.
annotate_parasitics $stage
set ::clock_tree_built [regexp {^[4-6]_} $stage]
puts "timing $stage under $::env(TIMING_SDC)"
read_sdc $::env(TIMING_SDC)
annotate_parasitics $stage

# SETUP
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 100 -slack_max 0 -format end -digits 1

# HOLD
# Before the clock tree this is only a first look.
report_worst_slack -min -digits 1
report_tns -min -digits 1

# SIZE
report_design_area
report_cell_usage -verbose
