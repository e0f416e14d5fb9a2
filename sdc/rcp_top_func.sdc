# CASE ANALYSIS
# Functional mode holds every test input low, which leaves scan muxes and clock-gate test enables out of every path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] rcp_top.sdc]
