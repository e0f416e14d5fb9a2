source $::env(SCRIPTS_DIR)/util.tcl

# ABSTRACT
read_lef -tech $::env(TECH_LEF)
read_lef -tech $::env(VIEW_TECH_LEF)
foreach lef [list {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) $::env(VIEW_LEF)] {
  read_lef -library $lef
}

set master [[ord::get_db] findMaster rcp_top]
if {$master eq "NULL"} {
  error "no rcp_top in $::env(VIEW_LEF)"
}
set pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    dict set pins [$term getName] [string tolower [$term getIoType]]
  }
}
set outline [[$master getPlacementBoundary] getDX]x[[$master getPlacementBoundary] getDY]
puts "views: rcp_top.lef $outline, [dict size $pins] signal pins, [llength [$master getObstructions]] obstruction shapes"

# WRAPPER
set widths {}
dict for {name direction} $pins {
  set width 0
  if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
    set width [expr {$bit + 1}]
  }
  if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
    dict set widths $name $width
  }
  dict set directions $name $direction
}
set wrapper $::env(VIEW_WRAPPER)
set file [open $wrapper w]
puts $file "module rcp_top_wrapper ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $file "  [dict get $directions $name] $range$name;"
}
puts $file "  rcp_top u_top ([join [lmap name [dict keys $widths] {format {.%s(%s)} $name $name}] {, }]);"
puts $file "endmodule"
close $file

# TIMING MODELS
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_liberty -corner $corner $::env(VIEW_DIR)/rcp_top_$corner.lib
}
read_verilog $wrapper
link_design rcp_top_wrapper

# Every port on the core clock, only to have the models' arcs timed
create_clock -name core_clk -period 1000 [get_ports clk]
set inputs [lmap port [all_inputs] {expr {[get_name $port] eq "clk" ? [continue] : $port}}]
set_input_delay 0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_propagated_clock [all_clocks]
foreach corner {slow typ fast} {
  set unlinked [lmap name [dict keys $pins] {
    if {[llength [get_pins -quiet u_top/[string map {[ \\[ ] \\]} $name]]]} continue
    set name
  }]
  puts "views: rcp_top_$corner.lib, [llength $unlinked] pins of the abstract not in the model [lrange $unlinked 0 4]"
  report_checks -corner $corner -path_delay min_max -format end -group_path_count 1
}
