# INPUTS
# Each level's sign-off folder gives its routed netlist and extracted parasitics, and the top's
# resolved SDC gives the constraints of the mode at the corner. A session times one mode at SS or
# FF, for setup and for hold.
set top_out $::env(FLAT_TOP_OUT)
set slice_out $::env(FLAT_SLICE_OUT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/sdc_resolve_session.tcl

if {$corner ni {SS FF}} {
  puts "FLAT FAIL: corner $corner is neither SS nor FF"
  exit 1
}

set sdc $::env(FLAT_SDC_DIR)/rcp_top_${mode}_$corner.sdc
foreach file [list $top_out/layout/final.v $slice_out/layout/final.v \
                $top_out/parasitics/$corner.spef $slice_out/parasitics/$corner.spef $sdc] {
  if {![file readable $file]} {
    puts "FLAT FAIL: $file is missing"
    exit 1
  }
}

# DESIGN
# The slices are read as netlists, so only the cells and the register file have Liberty views.
if {[catch {open_flat $corner $top_out $slice_out $::env(FLAT_DIR)/libraries/$corner} slices]} {
  puts "FLAT FAIL: $slices"
  exit 1
}

# CONSTRAINTS
# The port budgets count from the top's own reference register, the one that the top's sign-off
# and the hand-off SDC use. The slices' registers would move the mean of the flat design.
set references [reference_pins $sdc]
foreach clock {core_clk apb_clk} {
  if {![dict exists $references $clock] || [llength [dict get $references $clock]] != 1} {
    puts "FLAT FAIL: $sdc names no single reference pin for $clock"
    exit 1
  }
  set pin [lindex [dict get $references $clock] 0]
  if {[llength [get_pins -quiet $pin]] != 1} {
    puts "FLAT FAIL: reference pin $pin of $clock is not in the flat netlist"
    exit 1
  }
  puts "FLAT $mode $corner reference $clock: $pin"
}
read_sdc $sdc

# PARASITICS
# Read after the constraints, so that the output loads are timed with them.
if {[catch {read_flat_parasitics $corner $top_out $slice_out $slices} message]} {
  puts "FLAT FAIL: $message"
  exit 1
}

# SUMMARY
set missed {}
foreach check {max min} {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  lassign [slack_figures $check] wns tns failing
  puts [format "FLAT %s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints failing" $mode $corner $kind $wns $tns $failing]
  if {$wns < 0} {
    lappend missed $kind
  }
}

# LANES
# Worst path into and out of each slice. u_slice3 has the longest lanes, so its paths are printed in full.
foreach check {max min} {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  foreach slice $slices {
    set name [get_full_name $slice]
    foreach group {rsp cfg bist msg} {
      set pins [get_pins -quiet $name/${group}_*]
      if {[llength $pins] == 0} {
        continue
      }
      set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 1]
      if {[llength $paths] == 0} {
        puts [format "FLAT %s %s %s %s %s_*: no timed path" $mode $corner $kind $name $group]
        continue
      }
      set path [lindex $paths 0]
      puts [format "FLAT %s %s %s %s %s_*: slack %.1f ps, %s to %s" $mode $corner $kind $name $group \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach group {rsp msg} {
    report_checks -path_delay $check -through [get_pins u_slice3/${group}_*] -fields {slew cap fanout} -digits 1
  }
}

# WORST PATHS
foreach check {max min} {
  report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay $check -group_path_count 50 -slack_max 0 -format end -digits 1
}

foreach kind $missed {
  puts "FLAT FAIL: $mode misses $kind at $corner"
}
if {[llength $missed]} {
  exit 1
}
