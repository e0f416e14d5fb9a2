# CASE ANALYSIS
# BIST mode holds scan off. The slice has no BIST strap, so its bist_* inputs are timed as ordinary registered inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rcp_slice.sdc]
