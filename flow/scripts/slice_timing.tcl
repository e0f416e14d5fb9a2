# Time a stage of the slice under the constraints of one mode, at the slow corner for setup and the fast one for hold.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage 3_place
if { [info exists ::env(TIMING_STAGE)] } {
  set stage $::env(TIMING_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# From the clock tree on, the constraints propagate the clock and count port delays from the mean arrival.
set ::clock_tree_built [regexp {^[4-6]_} $stage]
puts "timing $stage under $::env(TIMING_SDC)"
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
