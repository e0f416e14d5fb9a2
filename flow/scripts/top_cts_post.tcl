# FLIT BUFFER CLOCKS
# Each macro gets a BUFx12 of its own beside its clock pins, fed from the net one level above the
# leaf of the nearest core flop, where the leaf and the net above it are both driven by tree buffers
# and never by a clock gate. Hung on that leaf directly, the two pins' 50 fF slowed the clock of 111
# flops on four leaves to 96 ps of slew at the typical corner, against sign-off's 60 ps (run top-16).
set leaves {}
foreach clock_pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    set feed_driver [$feed getFirstOutput]
    if {$feed_driver ne "NULL" && [string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
      lappend leaves [list [$iterm getInst] $feed]
    }
  }
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_nets {}
foreach iterm $::flit_buffer_clock_pins {
  set ram [$iterm getInst]
  if {![dict exists $macro_nets [$ram getName]]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign [[lindex $leaf 0] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$leaf]
      }
    }
    lassign $best distance flop feed
    set suffix [regsub -all {\W+} [$ram getName] _]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$suffix]
    set net [odb::dbNet_create $block clknet_macro_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    dict set macro_nets [$ram getName] $net
    puts "[$ram getName] clocked by clkbuf_macro_$suffix from [$feed getName], above the leaf of [$flop getName]"
  }
  $iterm connect [dict get $macro_nets [$ram getName]]
}
global_connect

# CONSTRAINTS AND REPAIR
# Port budgets count from the mean arrival at the registers, so the constraints are read again once
# the tree exists, and timing is repaired against them here instead of in the tree step. The flow
# keeps only a flattened copy of the SDC by now, without the sign-off helpers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
