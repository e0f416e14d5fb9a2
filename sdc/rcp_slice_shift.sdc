# CASE ANALYSIS
# Shift mode selects the scan muxes and opens the clock gates through their test enables.
set_case_analysis 1 [get_ports scan_en]

# The tester shifts at 100 MHz.
set core_period_ps 10000

source [file join [file dirname [info script]] rcp_slice.sdc]
