source [file join [file dirname [info script]] top_query.tcl]

set block [ord::get_db_block]
set slices [slice_instances]
lassign [die_bend] bend_x bend_y

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc ingress_port {port} {
  return [concat "ing_valid\[$port\]" "ing_ready\[$port\]" [bus ing_data [expr {64 * $port}] [expr {64 * $port + 63}]]]
}

proc slice_chains {index} {
  return [concat [bus scan_in [expr {8 * $index}] [expr {8 * $index + 7}]] \
                 [bus scan_out [expr {8 * $index}] [expr {8 * $index + 7}]]]
}

# Places NAMES in order, evenly over the free tracks of LAYER between LOW and HIGH (um) along an
# edge. Pins on a vertical layer line a horizontal edge with their centres at y = FIXED, and the
# other way round. A track is skipped if a supply strap of the same layer lies anywhere on it, or a
# supply via has a pad of that layer on it at the edge.
proc place_pin_row {names layer low high fixed} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set width [$tech_layer getWidth]
  set length [expr {round(0.084 * $dbu)}]
  set edge [expr {round($fixed * $dbu)}]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]

  # A wire from a pin over a slice cannot leave its track, because the slice takes every layer
  # below, so a strap that starts further in still blocks the track. The straps stop short of the
  # die's edge, where only the pads of the rails' vias lie.
  set reach [expr {$length / 2 + [$tech_layer getSpacing]}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} {
          set boxes [expr {[$shape getTechLayer] eq $tech_layer ? [list $shape] : {}}]
        } else {
          set boxes {}
          foreach box [$shape getViaBoxes] {
            if {[$box getTechLayer] eq $tech_layer && ($vertical ? [$box yMin] < $edge + $reach && [$box yMax] > $edge - $reach
                                                                 : [$box xMin] < $edge + $reach && [$box xMax] > $edge - $reach)} {
              lappend boxes $box
            }
          }
        }
        # A wide strap asks more spacing than the layer's least, by its spacing table.
        foreach box $boxes {
          set dx [expr {[$box xMax] - [$box xMin]}]
          set dy [expr {[$box yMax] - [$box yMin]}]
          set clearance [expr {$width / 2 + [$tech_layer getSpacing [expr {min($dx, $dy)}] [expr {max($dx, $dy)}]]}]
          lappend straps [expr {$vertical ? [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                                          : [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]}]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    if {$track < $low * $dbu || $track > $high * $dbu} {
      continue
    }
    set blocked 0
    foreach strap $straps {
      if {$track > [lindex $strap 0] && $track < [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }

  set step [expr {double([llength $free]) / [llength $names]}]
  if {$step < 2} {
    utl::error FLW 910 "[llength $names] pins need [expr {2 * [llength $names]}] tracks on $layer between $low and $high um, [llength $free] are free."
  }
  set size [expr {$vertical ? [list [um $width] [um $length]] : [list [um $length] [um $width]]}]
  for {set index 0} {$index < [llength $names]} {incr index} {
    set track [um [lindex $free [expr {int(($index + 0.5) * $step)}]]]
    set location [expr {$vertical ? [list $track $fixed] : [list $fixed $track]}]
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size
  }
}

# WEST EDGE
# Pins are 0.084 um long, so a pin on a die edge has its centre 0.042 um inside it.
# Ingress ports 0 to 3 and the request channel share the band's west end, port 0 to the south.
# The band lies between the row of slices and u_slice0.
set band_south [um [[[dict get $slices 1] getBBox] yMax]]
set band_north [um [[[dict get $slices 0] getBBox] yMin]]
set share [expr {($band_north - $band_south) / 5}]
set west_pins [list [ingress_port 0] [ingress_port 1] [ingress_port 2] [ingress_port 3] \
  [concat req_valid req_ready [bus req_data 0 63]]]
for {set group 0} {$group < 5} {incr group} {
  set low [expr {$band_south + $group * $share + 0.5}]
  set high [expr {$band_south + ($group + 1) * $share - 0.5}]
  place_pin_row [lindex $west_pins $group] M4 $low $high 0.042
}

# SOUTH EDGE
# Nothing of the top can stand over a slice, so every south pin enters in one of the two channels,
# where its wire runs straight up to the band with repeaters beside it. The slices use M1 to M6, and
# a pin under a slice would reach its buffer only over 136 um of M7: the scan and APB inputs placed
# there arrived with up to 391 ps of slew at the slow corner, over the 320 ps limit. Ingress ports
# 4 to 7 take the first channel, with the clocks, resets and test straps. The APB port, the scan
# chains and the BIST result take the second, where the band above u_slice3 has the most room.
set west [[dict get $slices 1] getBBox]
set middle [[dict get $slices 2] getBBox]
set east [[dict get $slices 3] getBBox]

# The rails' vias at the die's edge take about 40 of a channel's M3 tracks, so the pins use it to
# within 0.2 um of the slices.
set low [expr {[um [$west xMax]] + 0.2}]
set high [expr {[um [$middle xMin]] - 0.2}]
place_pin_row [concat [ingress_port 4] [ingress_port 6]] M3 $low $high 0.042
place_pin_row [concat [ingress_port 5] clk rst_n pclk presetn test_mode scan_en mbist_mode] M5 $low $high 0.042
place_pin_row [ingress_port 7] M7 $low $high 0.042

set low [expr {[um [$middle xMax]] + 0.2}]
set high [expr {[um [$east xMin]] - 0.2}]
place_pin_row [concat psel penable pwrite pready pslverr [bus paddr 0 11] [bus pwdata 0 31] [bus prdata 0 31]] M3 \
  $low $high 0.042
place_pin_row [concat [slice_chains 0] [slice_chains 1] [slice_chains 2] [slice_chains 3]] M5 $low $high 0.042
place_pin_row [concat [bus scan_in 32 39] [bus scan_out 32 39] mbist_done mbist_fail] M7 $low $high 0.042

# NOTCH EDGES
# The router takes the notch as an obstruction, so these pins stand two M4 pitches back from its
# edges to keep their spacing. Each slot's 64 bits face the flit buffer macro of that slot, and
# flit_valid and credit_valid sit next to the bend.
set notch_x [expr {[um $bend_x] - 0.096 - 0.042}]
set notch_y [expr {[um $bend_y] - 0.096 - 0.042}]
dict for {slot ram} [flit_buffer_macros] {
  set box [$ram getBBox]
  place_pin_row [bus flit_data [expr {64 * $slot}] [expr {64 * $slot + 63}]] M4 \
    [um [$box yMin]] [um [$box yMax]] $notch_x
}
place_pin_row flit_valid M4 [expr {[um $bend_y] + 0.5}] [expr {[um $bend_y] + 1.5}] $notch_x
place_pin_row credit_valid M5 [expr {[um $bend_x] + 0.5}] [expr {[um $bend_x] + 1.5}] $notch_y

# PORTS LEFT OVER
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0 && [$term getSigType] ni {POWER GROUND}} {
    utl::error FLW 911 "Port [$term getName] has no place on the edge."
  }
}
