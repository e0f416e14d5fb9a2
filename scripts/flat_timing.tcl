# INPUTS
# Each level's sign-off folder gives its routed netlist and extracted parasitics. A session times one
# mode at one corner: setup at SS, hold at FF.
set top_out $::env(FLAT_TOP_OUT)
set slice_out $::env(FLAT_SLICE_OUT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set root [file normalize [file join [file dirname [info script]] ..]]

switch $corner {
  SS {set check max}
  FF {set check min}
  default {
    puts "FLAT FAIL: corner $corner is neither SS nor FF"
    exit 1
  }
}

set sdc $root/sdc/rcp_top_$mode.sdc
foreach file [list $top_out/layout/final.v $slice_out/layout/final.v \
                $top_out/parasitics/$corner.spef $slice_out/parasitics/$corner.spef $sdc] {
  if {![file readable $file]} {
    puts "FLAT FAIL: $file is missing"
    exit 1
  }
}

# LIBRARIES
# The slices are read as netlists, so only the cells and the register file have Liberty views.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  set files {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend files {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
  if {[llength $files] != 5} {
    puts "FLAT FAIL: [llength $files] $flavour libraries at $corner, not 5"
    exit 1
  }
  foreach file $files {
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# DESIGN
read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design rcp_top

set slices [get_cells u_slice*]
if {[llength $slices] != 4} {
  puts "FLAT FAIL: [llength $slices] slice instances linked, not 4"
  exit 1
}

# PARASITICS
# The top's file covers its own nets and each slice's file is read once for every instance. Both
# must name the hierarchy with the divider that the netlist uses.
foreach file [list $top_out/parasitics/$corner.spef $slice_out/parasitics/$corner.spef] {
  if {[lindex [exec grep -m1 {^\*DIVIDER} $file] 1] ne "/"} {
    puts "FLAT FAIL: $file divides names with another character than /"
    exit 1
  }
}
read_spef $top_out/parasitics/$corner.spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_out/parasitics/$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SUMMARY
set wns [expr {[sta::worst_slack_cmd $check] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
set failing [llength [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts [format "FLAT %s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints failing" \
  $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] $wns $tns $failing]

# LANES
# Worst path into and out of each slice. u_slice3 has the longest lanes, so its paths are printed in full.
foreach slice $slices {
  set name [get_full_name $slice]
  foreach group {rsp cfg bist msg} {
    set pins [get_pins -quiet $name/${group}_*]
    if {[llength $pins] == 0} {
      continue
    }
    set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "FLAT %s %s %s %s_*: no timed path" $mode $corner $name $group]
      continue
    }
    set path [lindex $paths 0]
    puts [format "FLAT %s %s %s %s_*: slack %.1f ps, %s to %s" $mode $corner $name $group \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
foreach group {rsp msg} {
  report_checks -path_delay $check -through [get_pins u_slice3/${group}_*] -fields {slew cap fanout} -digits 1
}

# WORST PATHS
report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay $check -group_path_count 50 -slack_max 0 -format end -digits 1

if {$wns < 0} {
  puts "FLAT FAIL: $mode misses [expr {$check eq "max" ? "setup" : "hold"}] at $corner"
  exit 1
}
