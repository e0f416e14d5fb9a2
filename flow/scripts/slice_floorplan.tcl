source [file dirname [info script]]/scan_swap.tcl
swap_scan_flops scan_en
