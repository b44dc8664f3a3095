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

# The lanes' clk pins leave the net too: left on it, the builder balances the register tree
# against the lanes' insertion delay with chains of delay buffers (seventeen in series in the
# next run at global route, about 700 ps of insertion at SS). They get a trunk of their own
# after the tree is built (clock_trunk.tcl).
set ::lane_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "chert_lane"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 954 "lane [$inst getName] has no clock net"
  }
  lappend ::lane_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::lane_clock_pins] != 4} {
  utl::error FLW 949 "expected 4 lanes, found [llength $::lane_clock_pins]"
}
