# CLOCKS
# A mode file may set core_period_ps first; the flow reads this file alone.
if {![info exists core_period_ps]} {
    set core_period_ps 1000
}
set apb_period_ps 10000

create_clock -name core_clk -period $core_period_ps [get_ports clk]
create_clock -name apb_clk -period $apb_period_ps [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macro has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# CORE CLOCK: INGRESS
set ingress_in [get_ports {ing_valid[*] ing_data[*]}]
set_input_delay {*}$core_outside -max 500 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max 500 [get_ports {ing_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ing_ready[*]}]

# CORE CLOCK: REQUEST CHANNEL
set request_in [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -max 450 $request_in
set_input_delay {*}$core_outside -min 0 $request_in
set_output_delay {*}$core_outside -max 450 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# CORE CLOCK: FLITS AND CREDITS
set flit_out [get_ports {flit_valid flit_data[*]}]
set_output_delay {*}$core_outside -max 400 $flit_out
set_output_delay {*}$core_outside -min 0 $flit_out
set_input_delay {*}$core_outside -max 400 [get_ports credit_valid]
set_input_delay {*}$core_outside -min 0 [get_ports credit_valid]

# CORE CLOCK: BIST RESULT
set bist_out [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max 500 $bist_out
set_output_delay {*}$core_outside -min 0 $bist_out

# CORE CLOCK: SCAN
# Chains 0 to 38 shift on clk and chain 39 on pclk; the tester takes a tenth of the period at each end.
set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set core_scan_delay [expr {0.1 * $core_period_ps}]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# APB CLOCK: APB SLAVE
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# APB CLOCK: TEST INPUTS
# Sign-off holds these by case analysis in every mode, so the budget serves only the flow, which leaves them free.
# test_mode has no load. mbist_mode reaches registers of both clocks, and its paths into the core fall under the
# crossing bounds below. The scan enable tree is not timed in any mode, since the flow sets the paths from scan_en
# false.
set strap_delay [expr {0.1 * $core_period_ps}]
set straps [get_ports {test_mode scan_en mbist_mode}]
set_input_delay {*}$apb_outside -max $strap_delay $straps
set_input_delay {*}$apb_outside -min 0 $straps

# APB CLOCK: SCAN
set apb_scan_delay [expr {0.1 * $apb_period_ps}]
set_input_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_in[39]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_out[39]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[39]}]

# RESETS
# Both resets assert asynchronously, so their inputs carry a bound instead of a budget and no hold check.
# A core period bounds rst_n to the synchronizer and to the ready outputs that it forces low.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn also forces pready low, and pready's 4 ns output budget counts inside the bound, so it gets half an APB period.
set_max_delay [expr {$apb_period_ps / 2}] -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS
# Every path between the clocks ends on a sync_2ff first stage or on data that a synchronized handshake holds
# stable, so a core period from launch to capture, without clock latency, bounds it and hold does not apply.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The same holds for configuration and BIST commands from the APB domain into the core.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
