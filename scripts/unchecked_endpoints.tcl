# SESSION
# The level is opened as sign-off times it, from its sign-off folder. Before sign-off it can be opened
# from its routed DEF instead, without parasitics, which change no class.
set level $::env(UNCHECKED_LEVEL)
set mode $::env(UNCHECKED_MODE)
set corner $::env(UNCHECKED_CORNER)
set sdc_file $::env(UNCHECKED_SDC)
set table $::env(UNCHECKED_TABLE)
set checks [expr {[info exists ::env(UNCHECKED_CHECKS)] ? $::env(UNCHECKED_CHECKS) : "setup hold"}]
set signoff_dir [expr {[info exists ::env(UNCHECKED_SIGNOFF_DIR)] ? $::env(UNCHECKED_SIGNOFF_DIR) : ""}]
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/sdc_resolve_session.tcl

proc fail {message} {
  puts "UNCHECKED FAIL: $message"
  exit 1
}

if {[catch {
  if {$signoff_dir ne ""} {
    open_level $level $corner $signoff_dir $::env(UNCHECKED_SLICE_VIEWS) $::env(UNCHECKED_WORK_DIR)
  } else {
    read_corner_libraries $corner $::env(UNCHECKED_WORK_DIR)
    if {$level eq "rcp_top"} {
      read_liberty [slice_view $::env(UNCHECKED_SLICE_VIEWS) $corner]
    }
    foreach lef $::env(UNCHECKED_LEFS) {
      require $lef
      read_lef $lef
    }
    require $::env(UNCHECKED_DEF)
    read_def $::env(UNCHECKED_DEF)
    set design [[ord::get_db_block] getName]
    if {$design ne $level} {
      error "$::env(UNCHECKED_DEF) holds $design, not $level"
    }
  }
  require $sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {$signoff_dir ne ""} {
    read_parasitics $signoff_dir/parasitics/$corner.spef
  }
} message]} {
  fail $message
}

# NAMED GROUPS
# Spare groups and the ID register's revision ties are known by their instance names.
set spare_pattern {^spare_[0-9]+_[0-9]+_}
set revision_pattern {^u_ctrl\.u_apb\.u_revision\.}

set check_roles {setup hold recovery removal {non-sequential setup} {non-sequential hold}}
set data_roles {wire combinational {Latch D to Q}}
set launch_roles {{Reg Clk to Q} {Latch En to Q}}

# GRAPH
proc edges_of {pin direction} {
  set edges {}
  set iterator [[lindex [$pin vertices] 0] ${direction}_edge_iterator]
  while {[$iterator has_next]} {
    lappend edges [$iterator next]
  }
  $iterator finish
  return $edges
}

proc is_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc instance_name {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

# Arrival tags at the pin for one side (min or max), without the corner, edge and reconvergence pin.
proc arrival_tags {pin side} {
  set tags {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set tag [[$paths next] tag]
      regsub {^\S+ \S+ \S+ } $tag {} tag
      regsub {crpr_pin \S+ } $tag {} tag
      lappend tags $tag
    }
    $paths finish
  }
  return [lsort -unique $tags]
}

# CONSTANTS
# The sources of a constant pin, as {kind name} pairs: a pin held by case analysis, a tie cell, or
# another port or cell that the timer takes as constant. A clock gate has no arc from its enables,
# so a constant output with no constant arc behind it is traced to every constant input of its cell.
proc constant_roots {pin} {
  if {[info exists ::roots_of($pin)]} {
    return $::roots_of($pin)
  }
  set ::roots_of($pin) {}
  set found {}
  if {[sta::pin_case_logic_value $pin] in {0 1}} {
    lappend found [list case [get_full_name $pin]]
  } elseif {[$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
    lappend found [list port [get_full_name $pin]]
  } else {
    set drivers {}
    foreach edge [edges_of $pin in] {
      if {[$edge role] in $::data_roles && [is_constant [$edge from_pin]]} {
        lappend drivers [$edge from_pin]
      }
    }
    if {[llength $drivers] == 0 && ![$pin is_top_level_port]} {
      set drivers [constant_inputs [$pin instance]]
    }
    if {[llength $drivers] == 0} {
      set cell [expr {[$pin is_top_level_port] ? "" : [get_property [$pin instance] ref_name]}]
      lappend found [list [expr {[regexp {^TIE(HI|LO)} $cell] ? "tie" : "cell"}] [get_full_name $pin]]
    }
    foreach driver $drivers {
      lappend found {*}[constant_roots $driver]
    }
  }
  set ::roots_of($pin) [lsort -unique $found]
  return $::roots_of($pin)
}

proc constant_inputs {instance} {
  set pins {}
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "input" && [is_constant $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The reason behind a set of constant sources: case analysis wins over ties, and ties of the named
# groups count as their group only when every source belongs to it.
proc root_reason {roots} {
  set kinds [lsort -unique [lmap item $roots {lindex $item 0}]]
  set names [lmap item $roots {lindex $item 1}]
  set instances [lmap name $names {file dirname $name}]
  if {"case" in $kinds} {
    set ports {}
    foreach item $roots {
      if {[lindex $item 0] eq "case"} {
        lappend ports [lindex $item 1]
      }
    }
    return [list case $ports]
  }
  if {[llength $roots] == 0 || $kinds ne "tie"} {
    return [list unknown $names]
  }
  foreach group {revision spare} {
    set pattern [set ::${group}_pattern]
    if {[llength [lsearch -all -not -regexp $instances $pattern]] == 0} {
      return [list $group $names]
    }
  }
  return [list tie $names]
}

proc max_delays {pin} {
  set bounds {}
  foreach tag [arrival_tags $pin max] {
    if {[regexp {\mPathDelay (\S+)} $tag -> bound]} {
      lappend bounds $bound
    }
  }
  return [lsort -unique $bounds]
}

proc brief {names} {
  set shown [join [lrange $names 0 2] " "]
  if {[llength $names] > 3} {
    append shown " and [expr {[llength $names] - 3}] more"
  }
  return $shown
}

# STARTPOINTS
# Registers and ports that reach the pin through enabled arcs, as {kind pin} pairs.
proc startpoints {pin} {
  set queue [list $pin]
  set seen($pin) 1
  set found {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    if {$index > 50000} {
      return [list [list large $pin]]
    }
    set current [lindex $queue $index]
    set driven 0
    foreach edge [edges_of $current in] {
      set role [$edge role]
      if {$role in $::launch_roles} {
        lappend found [list register [$edge from_pin]]
        set driven 1
        continue
      }
      if {$role ni $::data_roles || [$edge sim_timing_sense] eq "none"} {
        continue
      }
      set from [$edge from_pin]
      set driven 1
      if {[is_constant $from] || [info exists seen($from)]} {
        continue
      }
      set seen($from) 1
      lappend queue $from
    }
    if {!$driven} {
      lappend found [list [expr {[$current is_top_level_port] ? "port" : "undriven"}] $current]
    }
  }
  return $found
}

# CLASSES
# {class detail} for a pin without a check on one side. Rules are tried in order, and a pin that fits
# none stays unclassified.
proc classify {pin check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set instance [instance_name $pin]

  # spare groups
  if {$instance ne "" && [regexp $::spare_pattern $instance]} {
    return [list spare [expr {[is_constant $pin] ? "tied" : "open output"}]]
  }

  # held constant
  if {[is_constant $pin]} {
    lassign [root_reason [constant_roots $pin]] reason names
    switch $reason {
      case { return [list case_constant "case analysis on [brief $names]"] }
      revision { return [list revision_tie "tied by [brief $names]"] }
      spare - tie { return [list tie "tied by [brief $names]"] }
    }
    return [list unclassified "constant from [brief $names]"]
  }

  # register without a clock
  set clock_pins {}
  foreach edge [edges_of $pin in] {
    if {[$edge role] in {setup hold recovery removal}} {
      lappend clock_pins [$edge from_pin]
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] && [llength [get_property [lindex $clock_pins 0] clocks]] == 0} {
    set clock_pin [lindex $clock_pins 0]
    if {[is_constant $clock_pin]} {
      lassign [root_reason [constant_roots $clock_pin]] reason names
      if {$reason eq "case"} {
        return [list clock_stopped "[get_full_name $clock_pin] held by case analysis on [brief $names]"]
      }
    }
    return [list unclassified "no clock at [get_full_name $clock_pin]"]
  }

  # nothing beyond the pin
  set forward {}
  foreach edge [edges_of $pin out] {
    if {[$edge role] in $::data_roles || [$edge role] in $::launch_roles} {
      lappend forward $edge
    }
  }
  if {![$pin is_top_level_port] && [llength $forward] == 0 && [llength $clock_pins] == 0} {
    if {[get_property $pin direction] eq "output"} {
      return [list open_output "no load"]
    }
    if {[sta::is_clock $pin]} {
      return [list clock_pin "clock input without an arc to an output"]
    }
    return [list unclassified "input without a check or an arc"]
  }

  # input cut off by a constant on another pin of its cell
  set open 0
  foreach edge $forward {
    if {[$edge sim_timing_sense] ne "none" && ![is_constant [$edge to_pin]]} {
      incr open
    }
  }
  if {[llength $forward] && $open == 0} {
    set roots {}
    foreach other [constant_inputs [$pin instance]] {
      lappend roots {*}[constant_roots $other]
    }
    lassign [root_reason [lsort -unique $roots]] reason names
    switch $reason {
      case { return [list case_cut "cell output held by case analysis on [brief $names]"] }
      revision { return [list revision_tie "cell output held by [brief $names]"] }
      spare - tie { return [list tie_cut "cell output held by [brief $names]"] }
    }
    return [list unclassified "cut off by [brief $names]"]
  }

  # arrivals under a false path
  set tags [arrival_tags $pin $side]
  if {[llength $tags]} {
    set exceptions [lsort -unique [lmap tag $tags {expr {[regexp {\mFalse (.*)$} $tag -> text] ? $text : "none"}}]]
    if {"none" in $exceptions} {
      return [list unclassified "arrivals without a check"]
    }
    set bounds [max_delays $pin]
    set bound [expr {[llength $bounds] ? ", max delay $bounds" : ""}]
    if {[regexp {^-\S+ -from \{(\S+)\} -to \{(\S+)\}$} [lindex $exceptions 0] -> from to] && [llength $exceptions] == 1
        && [llength [get_clocks -quiet $from]] && [llength [get_clocks -quiet $to]]} {
      return [list crossing "false path from $from to $to$bound"]
    }
    return [list false_path "[join $exceptions {; }]$bound"]
  }

  # no arrival: what launches the pin
  set labels {}
  foreach item [startpoints $pin] {
    lassign $item kind start
    switch $kind {
      register {
        if {[llength [get_property $start clocks]]} {
          lappend labels [list clocked [get_full_name $start]]
        } elseif {[is_constant $start] && [lindex [root_reason [constant_roots $start]] 0] eq "case"} {
          lappend labels [list stopped [get_full_name $start]]
        } else {
          lappend labels [list unclocked [get_full_name $start]]
        }
      }
      port {
        set other [expr {$side eq "min" ? "max" : "min"}]
        if {[llength [arrival_tags $start $side]] == 0 && [llength [arrival_tags $start $other]]} {
          lappend labels [list removed [get_full_name $start]]
        } else {
          lappend labels [list port [get_full_name $start]]
        }
      }
      default {
        lappend labels [list $kind [get_full_name $start]]
      }
    }
  }
  set kinds [lsort -unique [lmap item $labels {lindex $item 0}]]
  set names [lsort -unique [lmap item $labels {lindex $item 1}]]
  if {$kinds eq "stopped"} {
    return [list launch_stopped "launched by [llength $names] registers with a stopped clock, [brief $names]"]
  }
  if {$kinds eq "removed"} {
    return [list async_input "no $check arrival from [brief $names], max delay [max_delays $pin]"]
  }
  return [list unclassified "no arrival, launched by [lmap item [lrange $labels 0 3] {join $item { }}]"]
}

# ENDPOINTS
# The timer's endpoints, and the pins that it leaves out because case analysis or a tie holds them:
# the data side of every check arc, every macro input other than a clock, and every output port.
# Timing is updated first. The hand-off SDC does not do it on its own, and before it the timer knows
# no constants and takes every pin that case analysis holds for an endpoint.
if {[catch {
  sta::worst_slack_cmd max
  set endpoints {}
  foreach pin [sta::endpoints] {
    dict set endpoints $pin timer
  }
  set timer_count [dict size $endpoints]

  set macros {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![info exists held_ports($master)]} {
      set held_ports($master) {}
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set checked [expr {$master in $macros && ![get_property [$pin liberty_port] is_clock]}]
        foreach edge [edges_of $pin in] {
          if {[$edge role] in $check_roles} {
            set checked 1
          }
        }
        if {$checked} {
          lappend held_ports($master) [get_property $pin lib_pin_name]
        }
      }
    }
    foreach port $held_ports($master) {
      set pin [$cell find_pin $port]
      if {$pin ne "NULL" && ![dict exists $endpoints $pin]} {
        dict set endpoints $pin held
      }
    }
  }
  foreach port [all_outputs] {
    set pin [[sta::top_instance] find_pin [get_full_name $port]]
    if {![dict exists $endpoints $pin]} {
      dict set endpoints $pin held
    }
  }
} message]} {
  fail $message
}

# CLASSIFY
set rows {}
set counts {}
set unchecked {setup {} hold {}}
set unclassified 0
if {[catch {
  dict for {pin kind} $endpoints {
    set row [list [get_full_name $pin] [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}] $kind]
    set details {}
    set missing 0
    foreach check {setup hold} {
      set side [expr {$check eq "setup" ? "max" : "min"}]
      if {$check ni $checks} {
        lappend row -
        continue
      }
      if {$kind eq "timer" && [get_property $pin slack_$side] ne "INF"} {
        lappend row checked
        continue
      }
      if {$kind eq "timer" && [is_constant $pin]} {
        lassign {unclassified "held constant, yet an endpoint of the timer"} class detail
      } else {
        lassign [classify $pin $check] class detail
      }
      dict set unchecked $check [get_full_name $pin] $class
      lappend row $class
      lappend details $detail
      dict incr counts $class,$check,$kind
      incr missing
      if {$class eq "unclassified"} {
        incr unclassified
        puts "UNCLASSIFIED $check [get_full_name $pin]: $detail"
      }
    }
    if {$missing} {
      lappend row [join [lsort -unique $details] "; "]
      lappend rows $row
    }
  }
} message]} {
  fail $message
}

# TIMER'S OWN LIST
# Every endpoint that check_setup finds unconstrained must be among those without setup above.
if {"setup" in $checks} {
  if {[catch {with_output_to_variable report check_setup -verbose -unconstrained_endpoints} message]} {
    fail $message
  }
  foreach line [split $report \n] {
    if {[regexp {^  (\S+)$} $line -> name] && ![dict exists $unchecked setup $name]} {
      incr unclassified
      puts "UNCLASSIFIED setup $name: unconstrained in check_setup, but found with a check"
    }
  }
}

# TABLE
file mkdir [file dirname $table]
set output [open $table.tmp w]
puts $output [join {pin cell kind setup hold reason} "\t"]
foreach row [lsort -index 0 $rows] {
  puts $output [join $row "\t"]
}
close $output
file rename -force $table.tmp $table

# COUNTS
# Setup and hold count the timer's endpoints. A held pin lacks both checks and is counted once.
proc count {class check kind} {
  if {[dict exists $::counts $class,$check,$kind]} {
    return [dict get $::counts $class,$check,$kind]
  }
  return 0
}

set stem "$level $mode $corner"
set classes [lsort -unique [lmap key [dict keys $counts] {lindex [split $key ,] 0}]]
set without {}
foreach check {setup hold} {
  set total 0
  foreach class $classes {
    incr total [count $class $check timer]
  }
  dict set without $check [expr {$check in $checks ? $total : "-"}]
}
puts [format "UNCHECKED %s: %d endpoints, %s without setup, %s without hold; %d pins held constant" $stem \
  $timer_count [dict get $without setup] [dict get $without hold] [expr {[dict size $endpoints] - $timer_count}]]
puts [format "UNCHECKED %s %-16s %6s %6s %6s" $stem class setup hold held]
foreach class $classes {
  set figures {}
  foreach check {setup hold} {
    lappend figures [expr {$check in $checks ? [count $class $check timer] : "-"}]
  }
  lappend figures [count $class [lindex $checks end] held]
  puts [format "UNCHECKED %s %-16s %6s %6s %6s" $stem $class {*}$figures]
}

if {$unclassified} {
  puts "UNCHECKED FAIL: $stem has $unclassified unclassified checks, listed in $table"
  exit 1
}
puts "UNCHECKED PASS: $stem, every endpoint without a check has a class"
