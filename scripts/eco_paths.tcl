# SESSION
# The top is opened as sign-off times it, in one mode at one corner, with its mode SDC.
set mode $::env(ECO_PATHS_MODE)
set corner $::env(ECO_PATHS_CORNER)
set top_out $::env(ECO_PATHS_SIGNOFF)
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/sdc_resolve_session.tcl

open_level rcp_top $corner $top_out $::env(ECO_PATHS_SLICE_VIEWS) $::env(ECO_PATHS_WORK_DIR)/$corner
set ::clock_tree_built 1
read_sdc $root/sdc/rcp_top_$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics $top_out/parasitics/$corner.spef

set output [open $::env(ECO_PATHS_REPORT).tmp w]
puts $output "ECO PATHS $mode $corner"

# PATHS
# The worst setup and hold path into each named pin, and its slack on one line for the table.
foreach name $::env(ECO_PATHS_PINS) {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    puts "ECO PATHS FAIL: $name names [llength $pins] pins"
    exit 1
  }
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -to $pins]
    if {[llength $paths] == 0} {
      puts $output "slack $check $name none"
      continue
    }
    set path [lindex $paths 0]
    puts $output [format "slack %s %s %.1f ps from %s" $check $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
    report_checks -path_delay $check -to $pins -fields {input_pin slew} -digits 1 -format full_clock_expanded \
      > $::env(ECO_PATHS_REPORT).path
    set input [open $::env(ECO_PATHS_REPORT).path]
    puts $output [read $input]
    close $input
    file delete $::env(ECO_PATHS_REPORT).path
  }
}

# CLOCK LEAF
# Arrival and slew of the leaf's clock at every sink, with the spread of the arrivals.
set leaf [get_nets -quiet $::env(ECO_PATHS_LEAF)]
if {[llength $leaf] != 1} {
  puts "ECO PATHS FAIL: no net $::env(ECO_PATHS_LEAF)"
  exit 1
}
set arrivals {}
set slews {}
foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  lappend arrivals $arrival
  lappend slews $slew
  puts $output [format "sink %-50s arrival %7.1f ps slew %5.1f ps" [get_full_name $pin] $arrival $slew]
}
set arrivals [lsort -real $arrivals]
set slews [lsort -real $slews]
puts $output [format "leaf %s sinks %d skew %.1f ps arrival %.1f to %.1f ps slew max %.1f ps" [get_full_name $leaf] \
  [llength $arrivals] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [lindex $arrivals 0] [lindex $arrivals end] \
  [lindex $slews end]]
close $output
file rename -force $::env(ECO_PATHS_REPORT).tmp $::env(ECO_PATHS_REPORT)
