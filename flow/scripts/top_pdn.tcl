source [file join [file dirname [info script]] top_query.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps feed the top's own cells. M7 straps join M6 to the M8/M9 mesh, and over
# the slices they are the only feed of the slices' M6 supply pins, so their pitch bounds the drop
# along those pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5

# The M7 pitch divides the slice pitch in whole database units and stays under 10 um, so every slice
# sees its feeds at the same x. The slices' IR analysis takes these positions from the feed file.
# A pitch with a fraction of a unit is rounded by the grid generator, and the feeds then drift
# from slice to slice.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_xs [lsort -integer -unique [lmap inst [dict values [slice_instances]] {[$inst getBBox] xMin}]]
set slice_pitch [expr {[lindex $slice_xs 1] - [lindex $slice_xs 0]}]
set straps [expr {int(ceil($slice_pitch / (10.0 * $dbu)))}]
while {$slice_pitch % $straps != 0} {
  incr straps
}
set m7_pitch [expr {double($slice_pitch / $straps) / $dbu}]
puts "M7 straps every $m7_pitch um, $straps over each slice pitch"
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Stock via arrays between these straps break the cut spacing rules of V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The top's own straps keep the 2 um from each slice that its rows keep. Ended at the slice's edge,
# they left the wires from the slice's pins no room to leave the strap's track.
define_pdn_grid -name slice -macro -cells rcp_slice -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# FLIT BUFFER
define_pdn_grid -name flit_buffer -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid flit_buffer -layers {M4 M5}
