# FLIT BUFFER CLOCKS
# The macros hang on the ungated tree at a net that arrives before the registers' mean, so that they
# clock at about the time of the flops that write them. One level above the leaf of the nearest
# flop, they clocked up to 50 ps after those flops (run top-19), and a nearest flop behind a clock
# gate gave one macro a gated clock.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source [file join [file dirname [info script]] scan_enable.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] macro_clocks.tcl]
hang_macro_clocks clk $::flit_buffer_clock_pins

# INGRESS SKID CLOCKS
# The skid buffers' gated branches clocked their flops after the reference register, so every
# ingress input needed hold delay. Each skid buffer's clock gate moves up to the net that feeds its
# leaf buffer.
foreach icg [get_cells -quiet {u_ingress.port*.u_skid.slot*.u_gate.u_icg}] {
  set inst [sta::sta_to_db_inst $icg]
  set clock_in [$inst findITerm CLK]
  set leaf [[$clock_in getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    utl::error FLW 933 "[$inst getName] is not fed by a clock buffer."
  }
  set feed [[[$leaf getInst] findITerm A] getNet]
  puts "[$inst getName] moved from [[$clock_in getNet] getName] to [$feed getName]"
  $clock_in connect $feed
}
estimate_parasitics -placement

# CONSTRAINTS AND REPAIR
# Port budgets count from the mean arrival at the registers, so the constraints are read again once
# the clocks above have moved, and timing is repaired against them here instead of in the tree step.
# The flow keeps only a flattened copy of the SDC by now, without the sign-off helpers.
read_sdc $::env(TOP_SDC_FILE)
source [file join [file dirname [info script]] scan_enable.tcl]
estimate_parasitics -placement

# SCAN ORDER
source [file join [file dirname [info script]] scan_reorder.tcl]
reorder_scan_chains $::env(RESULTS_DIR)/rcp_top_core_chains_placed.txt $::env(RESULTS_DIR)/rcp_top_core_chains.txt \
  {{32 33 34 35 36 37 38}}
reorder_scan_chains $::env(RESULTS_DIR)/rcp_top_apb_chain_placed.txt $::env(RESULTS_DIR)/rcp_top_apb_chain.txt {39}
estimate_parasitics -placement

source [file join [file dirname [info script]] hold_repair.tcl]
repair_timing_helper
detailed_placement
