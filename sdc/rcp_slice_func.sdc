# CASE ANALYSIS
# Functional mode holds scan off, which leaves the scan muxes and the clock-gate test enables out of every path.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rcp_slice.sdc]
