# CASE ANALYSIS
# BIST runs at speed on the core clock with the collars selected, and scan held off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

source [file join [file dirname [info script]] rcp_top.sdc]
