# Write a stage as DEF, and optionally as a netlist for the equivalence check.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(EXPORT_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(EXPORT_STAGE).def

# EQUIVALENCE NETLIST
# The scan outputs carry the stitched chains, which the RTL ties low, so they come off this copy.
if { [info exists ::env(EQUIVALENCE_NETLIST)] } {
  set block [ord::get_db_block]
  foreach term [$block getBTerms] {
    if { [string match {scan_out*} [$term getName]] } {
      odb::dbBTerm_destroy $term
    }
  }
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIVALENCE_NETLIST)
}
