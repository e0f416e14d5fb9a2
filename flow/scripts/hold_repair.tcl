# HOLD DELAY CELLS
# The platform's don't-use list bars the kit's hold delay cells (HB1xp67 to HB4xp67), which give two to
# three times a BUFx2's delay for little more area. Timing repair runs setup with them barred, and
# then hold with the LVT ones allowed, so that only hold repair places them.
if { [info procs repair_timing_both] eq "" } {
  rename repair_timing_helper repair_timing_both
}
proc repair_timing_helper { args } {
  if { "-setup" in $args || "-hold" in $args } {
    repair_timing_both {*}$args
    return
  }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing_both {*}$args -setup
  unset_dont_use $delay_cells
  repair_timing_both {*}$args -hold
  set_dont_use $delay_cells
}
