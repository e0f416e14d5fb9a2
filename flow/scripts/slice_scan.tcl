source [file dirname [info script]]/scan_stitch.tcl
set chain_list $::env(RESULTS_DIR)/rcp_slice_chains_placed.txt
file delete $chain_list
stitch_scan_chains 8 scan_in scan_out $chain_list
