# Every signal pin is on the north edge, which faces the top's band. Each bank's two lanes sit
# above that bank, in lane order (response lane, then message lane), and the clock, reset,
# configuration, BIST and scan pins sit in the middle above the tracker.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# A bank spans its two macros and the gap between them, as slice_macros.tcl places them.
set macro_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
set bank_gap 12.0
set bank_width [expr { 2 * $macro_width + $bank_gap }]

proc bus_bits { bus first count } {
  set bits {}
  for { set bit $first } { $bit < $first + $count } { incr bit } {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

proc lane_pins { bank } {
  set response [concat rsp_valid\[$bank\] rsp_marker\[$bank\] [bus_bits rsp_data [expr { 64 * $bank }] 64] rsp_credit\[$bank\]]
  set message [concat msg_valid\[$bank\] msg_marker\[$bank\] [bus_bits msg_data [expr { 64 * $bank }] 64] msg_credit\[$bank\]]
  return [concat $response $message]
}

# BANK 0 LANES
set bank0_right [expr { $core_left + $bank_width }]
set_io_pin_constraint -pin_names [lane_pins 0] -region top:$die_left-$bank0_right
set_io_pin_constraint -pin_names [lane_pins 0] -group -order

# BANK 1 LANES
set bank1_left [expr { $core_right - $bank_width }]
set_io_pin_constraint -pin_names [lane_pins 1] -region top:$bank1_left-$die_right
set_io_pin_constraint -pin_names [lane_pins 1] -group -order

# SHARED PINS
set shared {}
foreach port [get_ports {clk rst_n cfg_* bist_* scan_*}] {
  lappend shared [get_name $port]
}
set_io_pin_constraint -pin_names $shared -region top:$bank0_right-$bank1_left

set constrained [expr { [llength [lane_pins 0]] + [llength [lane_pins 1]] + [llength $shared] }]
if { $constrained != [llength [get_ports *]] } {
  error "pin plan covers $constrained of [llength [get_ports *]] ports"
}
