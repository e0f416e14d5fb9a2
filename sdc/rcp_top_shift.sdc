# CASE ANALYSIS
# Shift mode selects the scan muxes and opens the clock gates. Both resets still pass through their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# The tester shifts both chains' clocks at 100 MHz.
set core_period_ps 10000

source [file join [file dirname [info script]] rcp_top.sdc]
