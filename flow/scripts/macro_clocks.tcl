# Macros whose clock pins left the clock before the tree get a BUFx12 each beside their clock pins,
# fed from the nearest net of the ungated tree whose fast-corner arrival lies 20 to 40 ps before
# the registers' mean. A macro then clocks at about the time of the flops that write it, which gives
# its inputs most of the 50 ps of hold that it asks for. The constraints must be read and the
# parasitics estimated first.
proc hang_macro_clocks { clock_port clock_pins } {
  set block [ord::get_db_block]

  # UNGATED TREE
  set ungated {}
  set frontier [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
          set arrival [get_property [get_pins [$driver getName]/Y] arrival_min_rise]
          lappend ungated [list [[$driver findITerm Y] getNet] $driver $arrival]
          lappend next [[$driver findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_min_rise]
    if {[string is double -strict $arrival] && $arrival < 1e6} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts "macro clocks: [llength $ungated] ungated nets, mean register arrival [format %.1f $mean] ps"

  # FEEDS
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set macro_nets {}
  foreach iterm $clock_pins {
    set macro [$iterm getInst]
    if {![dict exists $macro_nets [$macro getName]]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set best ""
      foreach entry $ungated {
        lassign $entry net driver arrival
        if {$arrival < $mean - 40 || $arrival > $mean - 20} {
          continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net $arrival]
        }
      }
      if {$best eq ""} {
        utl::error FLW 932 "No ungated clock net arrives 20 to 40 ps before the mean for [$macro getName]."
      }
      lassign $best distance feed arrival
      set suffix [regsub -all {\W+} [$macro getName] _]
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$suffix]
      set net [odb::dbNet_create $block clknet_macro_$suffix]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
      $buffer setPlacementStatus PLACED
      dict set macro_nets [$macro getName] $net
      puts "[$macro getName] clocked by clkbuf_macro_$suffix from [$feed getName] at [format %.1f $arrival] ps,\
 [ord::dbu_to_microns $distance] um away"
    }
    $iterm connect [dict get $macro_nets [$macro getName]]
  }
  global_connect

  # LATE MACROS
  # A far feed or a heavy leaf can make the buffer slow, so a macro that still clocks less than 5 ps
  # before the mean moves its feed up the tree, one level at a time.
  dict for {name net} $macro_nets {
    set buffer [$block findInst clkbuf_macro_[regsub -all {\W+} $name _]]
    for {set level 0} {$level < 3} {incr level} {
      estimate_parasitics -placement
      set arrival [get_property [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] 0] \
        arrival_min_rise]
      if {$arrival < $mean - 5} {
        break
      }
      set feed [[$buffer findITerm A] getNet]
      set driver [[$feed getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set parent [[$driver findITerm A] getNet]
      puts "$name clocks at [format %.1f $arrival] ps, so its buffer moves from [$feed getName] to [$parent getName]"
      [$buffer findITerm A] connect $parent
    }
  }
}
