# LANE LAYERS IN AN ECO
# Routed nets keep the wires of the release. The router's own layer setting, which the lanes and the
# nets behind their repeaters carry, is dropped before the ECO's detailed route, because with it the
# router moves some fifty of them that miss the setting by a few wires, and ninety nets beside them,
# none of which the ECO touches. The report's last line is a count, not a net.
set routing_report [file join $::env(REPORTS_DIR) eco_net_routing.txt]
report_net_routing > $routing_report
set held_nets {}
set report [open $routing_report]
gets $report
while {[gets $report line] >= 0} {
  if {[llength $line] == 8} {
    lappend held_nets [lindex $line 0]
  }
}
close $report
set_net_routing -reset [get_nets $held_nets]
puts "lane layers: dropped on [llength $held_nets] routed nets"
