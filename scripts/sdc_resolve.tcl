# SESSION
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set role $::env(SDC_ROLE)
set sdc_file $::env(SDC_FILE)
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/sdc_resolve_session.tcl

proc fail {message} {
  puts "SDC FAIL: $message"
  exit 1
}

if {[catch {open_level $level $corner $::env(SDC_SIGNOFF_DIR) $::env(SDC_SLICE_VIEWS) $::env(SDC_WORK_DIR)} message]} {
  fail $message
}

# CONSTRAINTS
# The writer reads the mode's SDC, which takes its port budgets' reference from sign-off's helper,
# and writes it out with the reference register named. The reader has only the written file, which
# must set the propagated clocks itself.
switch $role {
  write {
    set ::clock_tree_built 1
    read_sdc $root/sdc/${level}_$mode.sdc
    set_propagated_clock [all_clocks]
  }
  read {
    require $sdc_file
    read_sdc $sdc_file
    if {[info commands at_mean_arrival] ne ""} {
      fail "$sdc_file brought in sign-off's helper"
    }
  }
  default {
    fail "role $role is neither write nor read"
  }
}

# The SPEF is read again after the constraints, whose output loads it would otherwise time wrongly.
read_parasitics $::env(SDC_SIGNOFF_DIR)/parasitics/$corner.spef

if {$role eq "write"} {
  write_sdc -no_timestamp $sdc_file
}

# FIGURES
lassign [slack_figures max] setup_wns setup_tns setup_failing
lassign [slack_figures min] hold_wns hold_tns hold_failing
lassign [unconstrained_counts] endpoints no_setup no_hold
set figures [format "setup WNS %.3f ps, TNS %.3f ps, %d failing; hold WNS %.3f ps, TNS %.3f ps, %d failing;\
  %d endpoints, %d without setup, %d without hold" $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns \
  $hold_failing $endpoints $no_setup $no_hold]
puts "SDC $level $mode $corner $role: $figures"

# REFERENCE PINS
# Every clock's port budgets count from one register.
set references [reference_pins $sdc_file]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $references $name]} {
    fail "$sdc_file names no reference pin for $name"
  }
  if {[llength [dict get $references $name]] != 1} {
    fail "$sdc_file names [llength [dict get $references $name]] reference pins for $name"
  }
  puts "SDC $level $mode $corner reference $name: [lindex [dict get $references $name] 0]"
}

# READ-BACK
if {$role eq "read"} {
  set log $::env(SDC_WRITE_LOG)
  require $log
  set input [open $log]
  set text [read $input]
  close $input
  if {![regexp -line "^SDC $level $mode $corner write: (.*)\$" $text -> written]} {
    fail "$log holds no figures of the writing session"
  }
  if {$written ne $figures} {
    puts "SDC $level $mode $corner write: $written"
    fail "$sdc_file read back gives other figures than the session that wrote it"
  }
  puts "SDC PASS: $level $mode $corner read back with the same figures"
}
