source $::env(FLOW_COMMON)/pre_cts.tcl

# The tree builder would put the SRAMs on the lanes' macro tree, which is balanced to the lanes'
# insertion delay and clocks the SRAMs far ahead of the registers that they talk to. Their clock
# pins leave the net here and join a leaf of the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 950 "SRAM [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::sram_clock_pins] != 4} {
  utl::error FLW 951 "expected 4 top SRAMs, found [llength $::sram_clock_pins]"
}
