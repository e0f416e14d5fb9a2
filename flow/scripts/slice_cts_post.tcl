# MACRO CLOCK PINS
# The flops around the macros are all behind clock gates, so the macros get a buffer each, fed from
# the ungated tree one level above its leaves. The macros are then clocked about one stage before
# the flops that write them, which gives their inputs the hold time that the macro asks for.
# Both clock pins load 25 fF each, so the buffer is a BUFx12; a BUFx4 gave 72 ps of slew.
set block [ord::get_db_block]
set depth 0
set levels {}
set frontier [list [[$block findBTerm clk] getNet]]
while { [llength $frontier] > 0 } {
  dict set levels $depth $frontier
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set frontier $next
  incr depth
}
set feeds [dict get $levels [expr { $depth - 2 }]]

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_nets {}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if { ![dict exists $macro_nets $inst_name] } {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set nearest ""
    foreach net $feeds {
      lassign [[[$net getFirstOutput] getInst] getLocation] feed_x feed_y
      set distance [expr { abs($feed_x - $x) + abs($feed_y - $y) }]
      if { $nearest eq "" || $distance < $best } {
        set nearest $net
        set best $distance
      }
    }
    set name "clkbuf_macro_[regsub -all {\W+} $inst_name _]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "clknet_macro_[regsub -all {\W+} $inst_name _]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set macro_nets $inst_name $net
    puts "macro $inst_name clocked by $name from [$nearest getName], [ord::dbu_to_microns $best] um away"
  }
  $iterm connect [dict get $macro_nets $inst_name]
}
global_connect

# REPAIR AGAINST THE TREE
# Port budgets count from the mean arrival at the registers, so the constraints are read again
# once the tree exists, and timing is repaired against them here instead of in the tree step.
# The flow keeps only a flattened copy of the SDC by now, without the sign-off helpers, so the
# project's own file is read.
set ::clock_tree_built 1
read_sdc [file normalize [file dirname [info script]]/../../sdc/rcp_slice.sdc]
estimate_parasitics -placement
report_clock_skew -digits 1
repair_timing_helper
detailed_placement
