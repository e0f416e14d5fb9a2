# FLIT BUFFER CLOCKS
# Each macro clock pin joins the leaf net of the nearest core flop whose clock comes from a tree
# buffer, never from a clock gate.
set leaves {}
foreach clock_pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list [$iterm getInst] $net]
    }
  }
}
foreach iterm $::flit_buffer_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf flop net
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $flop $net]
    }
  }
  lassign $best distance flop net
  $iterm connect $net
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName], beside [$flop getName]"
}

# CONSTRAINTS AND REPAIR
# Port budgets count from the mean arrival at the registers, so the constraints are read again once
# the tree exists, and timing is repaired against them here instead of in the tree step. The flow
# keeps only a flattened copy of the SDC by now, without the sign-off helpers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# HOLD MARGIN AT THE INPUTS
# Port budgets count from the mean clock arrival at the registers. In the flat design the slices'
# registers take part, and at the fast corner they are clocked earlier than the top's own, so the
# inputs' hold slack is lower there than at the top alone (ing_data[117]: -2.1 ps flat, +10.6 ps at
# the top, run top-14). The mean moved by 13 to 19 ps in runs top-14 and top-15, so the repair here
# and in the later stages works against a minimum input delay 30 ps below the budget's on every
# input of the core clock, which the database's constraints keep.
set core_inputs [get_ports {ing_valid[*] ing_data[*] req_valid req_data[*] credit_valid}]
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival core_clk] -min -30 $core_inputs

estimate_parasitics -placement
repair_timing_helper
detailed_placement
