source [file join [file dirname [info script]] top_query.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# NOTCH
# Rows, placement and the router keep out of the notch by the die's outline alone.
lassign [die_bend] bend_x bend_y
puts "Bend of the L at [expr {double($bend_x) / $dbu}] [expr {double($bend_y) / $dbu}] um"

# SLICES
set slices [slice_instances]
if {[dict size $slices] != 4} {
  utl::error FLW 901 "Expected four rcp_slice instances, found [dict size $slices]."
}

set slice_master [[dict get $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# Channels are at most 12 um wide, and slices repeat at a multiple of 1.728 um, the least common
# multiple of the 0.054 um site and the 0.036, 0.048 and 0.064 um track pitches. Every slice then
# meets the same tracks, rows and M7 straps.
set grid [expr {round(1.728 * $dbu)}]
set slice_pitch [expr {($slice_width + 12 * $dbu) / $grid * $grid}]
set channel [expr {$slice_pitch - $slice_width}]
puts "Slices repeat every [expr {double($slice_pitch) / $dbu}] um, with channels of [expr {double($channel) / $dbu}] um"
if {3 * $slice_width + 2 * $channel > [$die xMax] || $slice_height > $bend_y} {
  utl::error FLW 902 "Slices of [expr {$slice_width / $dbu}] x [expr {$slice_height / $dbu}] um do not fit the die."
}

# u_slice1 to u_slice3 stand in a row south of the band, west to east.
foreach index {1 2 3} {
  set x [expr {($index - 1) * $slice_pitch}]
  place_macro -macro_name [[dict get $slices $index] getName] \
    -location [list [expr {double($x) / $dbu}] 0] -orientation R0 -exact
}

# The channels carry the band's wiring to the south edge. A soft blockage keeps logic out of them
# and leaves room for the repeaters that repair puts there.
foreach {west east} {1 2 2 3} {
  set west_box [[dict get $slices $west] getBBox]
  set east_box [[dict get $slices $east] getBBox]
  set channel_blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $channel_blockage setSoft
}

# u_slice0 is mirrored so that its pins face the band below it.
place_macro -macro_name [[dict get $slices 0] getName] \
  -location [list 0 [expr {double($bend_y) / $dbu}]] -orientation MX -exact

# ROW UNDER THE NOTCH
# The grid generator puts no via on the rail that lies on the notch's south edge, so that rail is fed
# only from its west end, 132 um away. A buffer placed on it dropped 46 mV, so the row below it
# ends at the bend like the rows above. A placement blockage there instead left the row's taps
# under it, which legalization refuses.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $bend_y || [$box xMax] <= $bend_x} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {($bend_x - $origin_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  puts "Row $name ends at the bend, [expr {double($origin_x + $sites * [$site getWidth]) / $dbu}] um"
}

# RESET SYNCHRONIZERS
# The three synchronizers stand in the band above the first channel, in the middle of their loads.
# Left to the placer they follow rst_n and presetn down the channel, and the reset then climbs back
# to the band and down again to the ports that it gates. u_rst_ports gates ing_ready on the west
# edge and at the foot of the first channel, req_ready on the west edge and flit_valid at the bend,
# which all lie about 70 to 140 um from this region.
set west_box [[dict get $slices 1] getBBox]
set east_box [[dict get $slices 2] getBBox]
set reset_region [odb::dbRegion_create $block reset_sync]
odb::dbBox_create $reset_region [expr {[$west_box xMax] - 10 * $dbu}] [$west_box yMax] \
  [expr {[$east_box xMin] + 10 * $dbu}] [expr {[$west_box yMax] + 10 * $dbu}]
set reset_group [odb::dbGroup_create $reset_region reset_sync]
foreach inst [$block getInsts] {
  if {[regexp {^u_rst_(core|ports|apb)\.} [$inst getName]]} {
    $reset_group addInst $inst
  }
}
puts "[llength [$reset_group getInsts]] reset synchronizer flops kept in the band"

# FLIT BUFFER
# The four macros stand in a column against u_slice0, flipped so that their pins face east, toward
# the packer and the flit pins on the notch edge. Slot 0 is nearest the band.
set rams [flit_buffer_macros]
if {[dict size $rams] != 4} {
  utl::error FLW 903 "Expected four flit buffer macros, found [dict size $rams]."
}

set ram_height [[[dict get $rams 0] getMaster] getHeight]
set ram_x [expr {[[[dict get $slices 0] getBBox] xMax] + 2 * $dbu}]
set gap [expr {([$die yMax] - $bend_y - 4 * $ram_height) / 5}]
dict for {index inst} $rams {
  set y [expr {$bend_y + $gap + $index * ($ram_height + $gap)}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($ram_x) / $dbu}] [expr {double($y) / $dbu}]] -orientation MY
}

foreach inst [concat [dict values $slices] [dict values $rams]] {
  $inst setPlacementStatus FIRM
}

# REVISION TIES
# The tie repair that follows would put each tie's load on a new tie cell of another name, and repair
# may rebuild the gate that reads it. The revision field's ties and their loads keep their cells,
# so that each bit stays one pin on a tie of its own that the spare cell step can pair.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[string match *u_revision*u_tie [$inst getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    $net setDoNotTouch 1
    incr revision_ties
  }
}
if {$revision_ties != 8} {
  utl::error FLW 904 "Expected eight revision ties, found $revision_ties."
}
