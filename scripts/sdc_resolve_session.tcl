# CORNER LIBRARIES
# The clock gates' arcs carry a when condition, with which the timer passes no rising edge while SE is
# held at 1, so shift mode would leave every gated register untimed. The sequential libraries are
# read from copies in work_dir without that condition.
proc read_corner_libraries {corner work_dir} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $work_dir
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  }
  foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib*]
      if {[llength $files] != 1} {
        error "[llength $files] $group $flavour libraries of $date at $corner, not 1"
      }
      set file [lindex $files 0]
      if {$group eq "SEQ"} {
        set file [ungated_copy $file $work_dir]
      }
      read_liberty $file
    }
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

proc ungated_copy {file work_dir} {
  set input [open $file]
  set text [read $input]
  close $input
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$count == 0} {
    error "$file has no clock gate condition to remove"
  }

  # Sessions run side by side, so each writes its own file and renames it into place.
  set copy $work_dir/[file tail $file]
  set output [open $copy.[pid] w]
  puts -nonewline $output $text
  close $output
  file rename -force $copy.[pid] $copy
  return $copy
}

proc require {file} {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# SLICE VIEW
proc slice_view {views_dir corner} {
  set file $views_dir/rcp_slice_[dict get {SS slow TT typ FF fast} $corner].lib
  require $file
  return $file
}

# PARASITICS
# Every SPEF must name the hierarchy with the divider that the netlists use.
proc read_parasitics {file args} {
  require $file
  if {[lindex [exec grep -m1 {^\*DIVIDER} $file] 1] ne "/"} {
    error "$file divides names with another character than /"
  }
  read_spef {*}$args $file
}

# ROUTED LEVEL
# One level as sign-off times it: its routed database, the corner's Liberty (the top with the
# slice's view of that corner) and the corner's SPEF, all from the level's sign-off folder.
proc open_level {level corner signoff_dir views_dir work_dir} {
  require $signoff_dir/layout/final.odb
  read_corner_libraries $corner $work_dir
  if {$level eq "rcp_top"} {
    read_liberty [slice_view $views_dir $corner]
  }
  read_db $signoff_dir/layout/final.odb
  set design [[ord::get_db_block] getName]
  if {$design ne $level} {
    error "$signoff_dir/layout/final.odb holds $design, not $level"
  }
  read_parasitics $signoff_dir/parasitics/$corner.spef
}

# FLAT VIEW
# Both levels as one netlist from their sign-off folders. The top's SPEF covers its own nets, and the
# slice's SPEF is read once for every instance.
proc open_flat {corner top_dir slice_dir work_dir} {
  require $top_dir/layout/final.v
  require $slice_dir/layout/final.v
  read_corner_libraries $corner $work_dir
  read_verilog $slice_dir/layout/final.v
  read_verilog $top_dir/layout/final.v
  link_design rcp_top
  set slices [get_cells u_slice*]
  if {[llength $slices] != 4} {
    error "[llength $slices] slice instances linked, not 4"
  }
  return $slices
}

proc read_flat_parasitics {corner top_dir slice_dir slices} {
  read_parasitics $top_dir/parasitics/$corner.spef
  foreach slice $slices {
    read_parasitics $slice_dir/parasitics/$corner.spef -path [get_full_name $slice]
  }
}

# FIGURES
# Slack in ps with the number of failing endpoints, for setup (max) or hold (min).
proc slack_figures {check} {
  set wns [expr {[sta::worst_slack_cmd $check] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
  set failing [llength [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  return [list $wns $tns $failing]
}

# Endpoints with no setup check, and those with no hold check.
proc unconstrained_counts {} {
  set setup 0
  set hold 0
  set endpoints [sta::endpoints]
  foreach pin $endpoints {
    if {[get_property $pin slack_max] eq "INF"} {
      incr setup
    }
    if {[get_property $pin slack_min] eq "INF"} {
      incr hold
    }
  }
  return [list [llength $endpoints] $setup $hold]
}

# {clock pin} pairs of the reference pins that an SDC file names, one for each clock.
proc reference_pins {file} {
  set input [open $file]
  set text [read $input]
  close $input
  set found {}
  foreach {line clock pin} [regexp -all -inline -line -- \
      {-clock \[get_clocks (\{[^\}]*\}|[^\]\s]+)\].*-reference_pin \[get_pins (\{[^\}]*\}|[^\]\s]+)\]} $text] {
    dict lappend found [string trim $clock "{}"] [string trim $pin "{}"]
  }
  return [dict map {clock pins} $found {lsort -unique $pins}]
}
