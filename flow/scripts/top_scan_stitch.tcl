source [file join [file dirname [info script]] scan_stitch.tcl]

# Clock port that a flop's clock pin traces back to, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# DOMAINS
# Every chain holds flops of one clock: chains 32 to 38 take the core flops, chain 39 the APB ones.
set core_flops {}
set apb_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_source $inst] {
    clk {lappend core_flops $inst}
    pclk {lappend apb_flops $inst}
    default {utl::error FLW 920 "Scan flop [$inst getName] has no clock port."}
  }
}
puts "scan stitch: [llength $core_flops] core flops, [llength $apb_flops] APB flops"

# CHAINS
# The stitch appends to its lists, so those of an earlier run are deleted first.
set core_list $::env(RESULTS_DIR)/rcp_top_core_chains_placed.txt
set apb_list $::env(RESULTS_DIR)/rcp_top_apb_chain_placed.txt
file delete $core_list $apb_list
stitch_scan_chains 7 scan_in scan_out $core_list 32 $core_flops
stitch_scan_chains 1 scan_in scan_out $apb_list 39 $apb_flops
