# Checks that stop a landing: unconstrained endpoints, constraints that match nothing,
# macros out of place and supply pins off the grid.
source $::env(SCRIPTS_DIR)/load.tcl
set failures {}

# CONSTRAINTS
# The constraints are read afresh, so that every object they name is looked up again.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
set unmatched [regexp -all -line {not found|no valid objects} $sdc_messages]
if { $unmatched > 0 } {
  lappend failures "$unmatched constraints match nothing"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# check_setup returns 1 when it finds nothing.
if { ![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops] } {
  lappend failures "unconstrained endpoints, unclocked registers or loops"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Cells are not yet on their rows after global placement, so the grid is checked as at the floorplan.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    lappend failures "supply $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "checks passed: constraints, endpoints, [llength $macros] macros, supplies"
