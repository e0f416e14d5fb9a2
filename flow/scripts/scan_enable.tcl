# SCAN ENABLE
# Every mode that sign-off times holds scan_en by case analysis, and the tester changes it only
# between shift and capture, with clock cycles to spare. The flow times the rest of the design with
# scan_en free, so that shift paths get hold repair, but leaves the paths from scan_en itself to
# slew and load repair. Timed at the core clock, they took a tree of 289 buffers in each slice of
# release 1.0, and 119 in slice-19.
set_false_path -from [get_ports scan_en]
