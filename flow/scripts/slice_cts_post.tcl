# Port budgets count from the mean arrival at the registers, so the constraints are read again
# once the tree exists, and timing is repaired against them here instead of in the tree step.
# The flow keeps only a flattened copy of the SDC by now, without the sign-off helpers, so the
# project's own file is read.
set ::clock_tree_built 1
read_sdc [file normalize [file dirname [info script]]/../../sdc/rcp_slice.sdc]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
