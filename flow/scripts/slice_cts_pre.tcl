# Clock nets are estimated as M5 wires, on which the tree is routed, in place of the platform's mean.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the four macros a branch of their own, clocked apart from the flops
# that feed and read them. Their clock pins leave the clock here and join the register tree after it.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] in {rclk wclk} } {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the clock: [llength $::macro_clock_pins]"
