read_db $::env(RESULTS_DIR)/6_final.odb

# ABSTRACT
# The router's abstract gives the pins as placed. Its obstructions cover the bounding box, notch and
# all, so they are written again below from the L.
set abstract $::env(VIEW_LEF).abstract
write_abstract_lef $abstract

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  foreach coordinate $point {
    lappend outline [format %g [expr {double($coordinate) / $micron}]]
  }
}
if {[llength $outline] != 12} {
  error "die outline has [expr {[llength $outline] / 2}] corners, not the 6 of the L"
}

# SUPPLY PINS
# VDD and VSS keep only their M9 straps, which the chip's bumps and mesh join, cut back to the die
# where the grid lets them run 9 nm past it. The M8 straps and the vias beneath them are the block's
# own and go under the M8 obstruction. The short M1, M2 and M6 pins that the grid leaves on the die
# edge are not meant for the chip and are dropped.
set width [expr {double([[$block getDieArea] xMax]) / $micron}]
set height [expr {double([[$block getDieArea] yMax]) / $micron}]
set source [open $abstract r]
set lef [open $::env(VIEW_LEF) w]
set supply 0
set keep 1
set obstructions 0
while {[gets $source line] >= 0} {
  if {[regexp {^  PIN (VDD|VSS)$} $line]} {
    set supply 1
  } elseif {[regexp {^  END (VDD|VSS)$} $line]} {
    set supply 0
    set keep 1
  } elseif {$supply && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set keep [expr {$layer eq "M9"}]
  } elseif {$supply && [regexp {^\s+END$} $line]} {
    set keep 1
  }
  if {[regexp {^  OBS$} $line]} {
    set obstructions 1
    break
  }
  if {$supply && $keep && [regexp {^(\s+RECT)\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent left bottom right top]} {
    set line [format "%s  %g %g %g %g ;" $indent [expr {max($left, 0)}] [expr {max($bottom, 0)}] \
      [expr {min($right, $width)}] [expr {min($top, $height)}]]
  }
  if {$keep} {
    puts $lef $line
  }
}
close $source
if {!$obstructions} {
  error "$abstract has no obstructions to replace"
}

# OBSTRUCTIONS
# The OVERLAP polygon gives the outline to the chip's placer, so the link layer can sit in the notch.
# Every routing layer up to M8 is blocked over the L and left free over the notch. M9 is open
# between the straps for the chip's own mesh.
puts $lef "  OBS"
foreach layer {OVERLAP M1 M2 M3 M4 M5 M6 M7 M8} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      POLYGON $outline ;"
}
puts $lef "  END"
puts $lef "END rcp_top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
file delete $abstract

# OVERLAP LAYER
# The kit's technology LEF has its OVERLAP layer commented out, so a small addition defines it. It is
# read with read_lef -tech after the kit's.
set tech [open $::env(VIEW_TECH_LEF) w]
puts $tech "VERSION 5.8 ;"
puts $tech ""
puts $tech "LAYER OVERLAP"
puts $tech "  TYPE OVERLAP ;"
puts $tech "END OVERLAP"
puts $tech ""
puts $tech "END LIBRARY"
close $tech
