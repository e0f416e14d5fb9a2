# SESSION
# A level is opened as sign-off times it, with its mode SDC and sign-off's helper. The flat view
# reads both levels' netlists with the top's resolved SDC, as the flat check does.
set view $::env(WORST_VIEW)
set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set slice_out $::env(WORST_SLICE_SIGNOFF)
set top_out $::env(WORST_TOP_SIGNOFF)
set work_dir $::env(WORST_WORK_DIR)/$corner
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/sdc_resolve_session.tcl

switch $view {
  rcp_slice - rcp_top {
    set signoff_dir [expr {$view eq "rcp_top" ? $top_out : $slice_out}]
    open_level $view $corner $signoff_dir $::env(WORST_SLICE_VIEWS) $work_dir
    set ::clock_tree_built 1
    read_sdc $root/sdc/${view}_$mode.sdc
    set_propagated_clock [all_clocks]
    read_parasitics $signoff_dir/parasitics/$corner.spef
  }
  flat {
    set sdc $::env(WORST_SDC_DIR)/rcp_top_${mode}_$corner.sdc
    require $sdc
    set slices [open_flat $corner $top_out $slice_out $work_dir]
    read_sdc $sdc
    read_flat_parasitics $corner $top_out $slice_out $slices
  }
  default {
    error "view $view is neither rcp_slice, rcp_top nor flat"
  }
}

# REPORTS
# Five paths to distinct endpoints in each path group, with a row for every input pin so that
# cell and wire delays stand apart. The generator keeps the five worst of all groups.
set report $::env(WORST_REPORT)
foreach check {max min} {
  report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -fields {input_pin} -digits 3 \
    > $report.$check
}

set output [open $report.tmp w]
foreach check {max min} {
  set input [open $report.$check]
  puts $output "WORST $view $mode $corner $check"
  puts $output [read $input]
  close $input
  file delete $report.$check
}
puts $output "WORST END"
close $output
file rename -force $report.tmp $report
