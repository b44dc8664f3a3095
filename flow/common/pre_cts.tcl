# clock wires are estimated on M5: the platform's clock default is more than twice its resistance
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, far ahead of the registers.
# Their clock pins leave the net now and join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  lappend ::sram_clock_pins $iterm [$iterm getNet]
  $iterm disconnect
}
utl::info FLW 960 "[expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins held back from the tree"
