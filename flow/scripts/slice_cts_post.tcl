# MACRO CLOCK PINS
# The flops around the macros are all behind clock gates, so the macros hang on the ungated tree,
# at a net that arrives before the registers' mean. Both clock pins load 25 fF each, so the buffer is
# a BUFx12; a BUFx4 gave 72 ps of slew. One level above the tree's leaves, some macros clocked after
# the flops that write them, and their inputs took 372 hold buffers in a trial after slice-18.
set ::clock_tree_built 1
read_sdc [file normalize [file dirname [info script]]/../../sdc/rcp_slice.sdc]
source [file join [file dirname [info script]] scan_enable.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] macro_clocks.tcl]
set block [ord::get_db_block]
set clock_pins {}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name
  lappend clock_pins [[$block findInst $inst_name] findITerm $pin_name]
}
hang_macro_clocks clk $clock_pins

# REPAIR AGAINST THE TREE
# Port budgets count from the mean arrival at the registers, so the constraints are read again
# once the tree exists, and timing is repaired against them here instead of in the tree step.
# The flow keeps only a flattened copy of the SDC by now, without the sign-off helpers, so the
# project's own file is read.
read_sdc [file normalize [file dirname [info script]]/../../sdc/rcp_slice.sdc]
source [file join [file dirname [info script]] scan_enable.tcl]
estimate_parasitics -placement

# SCAN ORDER
source [file join [file dirname [info script]] scan_reorder.tcl]
reorder_scan_chains $::env(RESULTS_DIR)/rcp_slice_chains_placed.txt $::env(RESULTS_DIR)/rcp_slice_chains.txt \
  {{0 1 2 3 4 5 6 7}}
estimate_parasitics -placement
report_clock_skew -digits 1
source [file join [file dirname [info script]] hold_repair.tcl]
repair_timing_helper
detailed_placement
