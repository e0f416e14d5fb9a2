source [file join [file dirname [info script]] top_query.tcl]

# ROUTER SETTINGS
# The tool make include may give settings of the router's own, which the database keeps for the
# later stages.
if {[info exists ::env(TOP_ROUTER_SETTINGS)]} {
  eval $::env(TOP_ROUTER_SETTINGS)
}

# PORT BUFFERS
# Timing repair after the tree removed both buffers of ing_valid[5], whose path is the tightest at
# the ingress, and left the port wired straight into logic. The nets from the input ports are kept
# from here on, so that each keeps its first buffer, which repair may still size.
foreach port [get_ports -quiet * -filter "direction == input"] {
  if {[get_name $port] ni {clk pclk}} {
    set_dont_touch [get_nets -of_objects $port]
  }
}

# CLOCK WIRES
# The tree is routed on M5, which has about a third of the resistance that the platform assumes for
# clock wires.
set_wire_rc -clock -layer M5

# SLICE INSERTION DELAY
# The tree builder balances each slice's clk pin against the slice's own tree, which the slice's
# Liberty view gives as the clock tree path of its clk pin, so the top's tree reaches that pin early
# by this amount.
foreach corner {slow fast} {
  set file [open $::env(SLICE_VIEWS)/rcp_slice_$corner.lib]
  set liberty [read $file]
  close $file
  if {![regexp {pin\("clk"\) \{.*?max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)[,"]} \
        $liberty -> latency]} {
    utl::error FLW 930 "The slice's $corner view gives no clock tree path for clk."
  }
  puts "Slice insertion delay, $corner corner, sharpest clock edge: $latency ps"
}

# FLIT BUFFER CLOCKS
# Left on the clock net, the four macros would go on one macro tree with the slices, away from the
# packer's flops that launch and capture their data. Their clock pins come off the net here and join
# the register tree once it is built.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set ::flit_buffer_clock_pins {}
dict for {index ram} [flit_buffer_macros] {
  foreach pin_name {rclk wclk} {
    set iterm [$ram findITerm $pin_name]
    if {[$iterm getNet] ne $clock_net} {
      utl::error FLW 931 "[$ram getName]/$pin_name is not on the clk net."
    }
    $iterm disconnect
    lappend ::flit_buffer_clock_pins $iterm
  }
}
