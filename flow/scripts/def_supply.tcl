# DEF SUPPLY WIRES
# Reads a DEF's units, die outline and the special wires of one layer. Returns a dict with units,
# outline (a list of {x y} corners) and wires, which maps each net to its wires as
# {x1 y1 x2 y2 width} in database units, with a "*" end resolved.
proc def_supply_wires {def_file layer} {
  set channel [open $def_file]
  set units 0
  set outline {}
  set in_special 0
  set net ""
  set wires [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^DIEAREA (.*);} $line -> points]} {
      foreach {x y} [regexp -all -inline {\-?\d+} $points] {
        lappend outline [list $x $y]
      }
      continue
    }
    if {[regexp {^SPECIALNETS} $line]} {
      set in_special 1
      continue
    }
    if {[regexp {^END SPECIALNETS} $line]} {
      break
    }
    if {!$in_special} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> net]} {
      continue
    }
    set pattern "(?:ROUTED|NEW)\\s+$layer\\s+(\\d+).*?\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s*\\(\\s*(\\S+)\\s+(\\S+)\\s*\\)"
    if {[regexp $pattern $line -> width x1 y1 x2 y2]} {
      if {$x2 eq "*"} {
        set x2 $x1
      }
      if {$y2 eq "*"} {
        set y2 $y1
      }
      dict lappend wires $net [list $x1 $y1 $x2 $y2 $width]
    }
  }
  close $channel
  if {$units == 0 || [llength $outline] < 2} {
    error "$def_file has no UNITS or DIEAREA"
  }
  return [dict create units $units outline $outline wires $wires]
}

# Prints one net's source points as a TOML array, four to a line.
proc write_sources {net points} {
  puts "sources.$net = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts "\]"
}
