# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5, near 20.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own and place its buffers in the pin
# channels, which hold no rows. Their clock pins leave the net here and return, one level above the
# registers, once the tree is built (macro_clock.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if {![llength $::macro_clock_pins]} {
  utl::error FLW 920 "No macro clock pin found."
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
