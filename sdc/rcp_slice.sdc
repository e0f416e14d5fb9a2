# CLOCK
# A mode file may set core_period_ps first; the flow reads this file alone.
if {![info exists core_period_ps]} {
    set core_period_ps 1000
}

create_clock -name core_clk -period $core_period_ps [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macro has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
# The slice's timing views are written from a copy of this file without the driver line, so that
# no view counts the driver into its arcs.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# CORE CLOCK: PORT BUDGETS
# The top keeps 600 ps of each cycle for its boundary register and up to 240 um of lane.
set lane_budget 600

# Every lane, control and BIST input is launched by a register of the top, so its earliest arrival is
# that register's clock-to-output and one repeater at the fast corner, less the clock offset.
set lane_hold 14

# CORE CLOCK: RESPONSE LANES
set response_in [get_ports {rsp_valid[*] rsp_marker[*] rsp_data[*]}]
set_input_delay {*}$core_outside -max $lane_budget $response_in
set_input_delay {*}$core_outside -min $lane_hold $response_in
set_output_delay {*}$core_outside -max $lane_budget [get_ports {rsp_credit[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rsp_credit[*]}]

# CORE CLOCK: MESSAGE LANES
set message_out [get_ports {msg_valid[*] msg_marker[*] msg_data[*]}]
set_output_delay {*}$core_outside -max $lane_budget $message_out
set_output_delay {*}$core_outside -min 0 $message_out
set_input_delay {*}$core_outside -max $lane_budget [get_ports {msg_credit[*]}]
set_input_delay {*}$core_outside -min $lane_hold [get_ports {msg_credit[*]}]

# CORE CLOCK: RESET AND CONFIGURATION
set control_in [get_ports {rst_n cfg_timeout[*] cfg_timeout_en}]
set_input_delay {*}$core_outside -max $lane_budget $control_in
set_input_delay {*}$core_outside -min $lane_hold $control_in

# CORE CLOCK: BIST
set bist_in [get_ports {bist_sel bist_wen bist_ren bist_addr[*] bist_data bist_bg bist_clear}]
set_input_delay {*}$core_outside -max $lane_budget $bist_in
set_input_delay {*}$core_outside -min $lane_hold $bist_in
set_output_delay {*}$core_outside -max $lane_budget [get_ports {bist_fail[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {bist_fail[*]}]

# CORE CLOCK: SCAN
# Scan ports run unregistered from the top's south pins, so the top keeps 40% of the period for the tester and that wire.
set scan_budget [expr {0.4 * $core_period_ps}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
