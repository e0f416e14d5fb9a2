source [file dirname [info script]]/scan_swap.tcl
swap_scan_flops scan_en

source [file join [file dirname [info script]] scan_enable.tcl]
