# Spare flops leave the clock before the tree is built, because the builder would stretch branches to
# groups far from any register and balance the whole tree against them. After the tree each joins
# the leaf net of the nearest register of the same clock, gated or not, so it is clocked and timed
# with little wire. An ECO that uses it moves its clock pin to the leaf it needs.
proc detach_spare_clocks {} {
  set ::spare_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lappend ::spare_clock_pins [$inst getName]
    $iterm disconnect
  }
  puts "spare clocks: [llength $::spare_clock_pins] spare flops taken off the clock"
}

proc hang_spare_clocks { clock_port } {
  set block [ord::get_db_block]

  # REGISTERS OF THE CLOCK
  # Clock pins reached from the port through the tree's buffers and the clock gates.
  set sinks {}
  set frontier [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          lassign [$inst getLocation] x y
          lappend sinks [list $x $y $net]
        }
      }
    }
    set frontier $next
  }
  if {[llength $sinks] == 0} {
    utl::error FLW 940 "No register is clocked from $clock_port."
  }

  # NEAREST REGISTER
  foreach name $::spare_clock_pins {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    foreach sink $sinks {
      lassign $sink sink_x sink_y net
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    [$inst findITerm CLK] connect [lindex $best 1]
  }
  puts "spare clocks: [llength $::spare_clock_pins] spare flops on the leaves of [llength $sinks] registers"
}
