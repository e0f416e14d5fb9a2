# LANE LAYERS
# Nets of the slices' pins and of the ingress ports run the lanes through the channels and across the
# band. The router's own command keeps them on M4 to M7, whose wires have less resistance than the
# lower layers', so that repairs and routes plan them with fewer repeaters.
set lane_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set lane 0
  foreach bterm [$net getBTerms] {
    if {[string match ing_* [$bterm getName]]} {
      set lane 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rcp_slice"} {
      set lane 1
    }
  }
  if {$lane} {
    lappend lane_nets [$net getName]
  }
}
set_net_routing -layers M4-M7 [get_nets $lane_nets]
puts "lane layers: [llength $lane_nets] nets on M4 to M7"
