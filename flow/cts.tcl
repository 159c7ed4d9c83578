# ============================================================================
# cts.tcl : clock wire estimate and SRAM clock pins
# ============================================================================

# The tree is routed on M4 and M5 (MIN_CLK_ROUTING_LAYER), at 19 to 20
# ohm/um, where the platform estimates every clock wire at 51 ohm/um and
# so overbuilds the tree
set_wire_rc -clock -layers {M4 M5}

# SRAM clock pins off the tree
# Left on, the SRAMs get a macro tree of their own, level with the registers
# and with the clip-store pins 18 ps apart. Their clock pins are disconnected
# here and tapped from the register tree, ahead of it, after the tree.
set sram_clock_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr sram_clock_pins
    }
  }
}
puts "SRAM clock pins taken off the tree: $sram_clock_pins"
