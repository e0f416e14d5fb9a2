# Hold repair after detailed routing, on extracted parasitics. laypnr's repair_routed_timing repairs,
# routes the changed nets again and undoes a round that does not gain. The flow drops
# HOLD_SLACK_MARGIN before this stage, so its 1 ps is repeated here. The hold delay cells are allowed
# to it as to the flow's hold repair.
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_sdc [file normalize [file dirname [info script]]/../sdc/rcp_slice.sdc]
source [file normalize [file dirname [info script]]/../flow/scripts/scan_enable.tcl]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_routed_timing -hold_margin 1 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args $::all_args
