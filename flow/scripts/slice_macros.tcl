# The four macros stand along the south edge, bank 0 west and bank 1 east, with the tracker
# between the banks. In each bank the two macros face each other: the west one is flipped (MY)
# so that both pin edges look into the gap that holds the bank's merge logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set bank_gap 12.0

# MACROS BY BANK AND HALF
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  if { ![regexp {bank\D*([01])\W+u_ram_(lo|hi)} [$inst getName] -> bank half] } {
    error "macro [$inst getName] belongs to no bank"
  }
  dict set macros $bank $half $inst
  set macro_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
if { [dict size $macros] != 2 } {
  error "expected the macros of two banks, found [dict keys $macros]"
}

# BANK 0 WEST, BANK 1 EAST
# The low half, which feeds the message lane, takes the outer place of each bank.
set bank_width [expr { 2 * $macro_width + $bank_gap }]
set places [dict create \
  0 [list lo $core_left MY  hi [expr { $core_left + $macro_width + $bank_gap }] R0] \
  1 [list hi [expr { $core_right - $bank_width }] MY  lo [expr { $core_right - $macro_width }] R0]]

# A flipped macro's pins stand 48 nm from the ends of its M4 supply bars. Routed at another offset
# to the M3 and M5 tracks than the west macro, the pins of bank 1 left 407 spacing markers, so each
# flipped macro keeps the west one's offset: a multiple of 0.432 um (the sites and both track pitches)
# from the core's edge, moved west, away from its bank partner.
set track_period 0.432
dict for {bank place} $places {
  foreach {half x orientation} $place {
    set inst [dict get $macros $bank $half]
    if { $orientation == "MY" } {
      set x [expr { $core_left + floor(($x - $core_left) / $track_period + 1e-6) * $track_period }]
    }
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}
