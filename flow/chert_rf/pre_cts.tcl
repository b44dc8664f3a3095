source $::env(FLOW_COMMON)/pre_cts.tcl

# clock pins of the instances of the masters given, taken off their nets, with each net's name
proc take_clock_pins {pattern} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 950 "[$inst getName] has no clock net"
    }
    lappend taken [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  if {[llength $taken] != 4} {
    utl::error FLW 951 "expected 4 instances of $pattern, found [llength $taken]"
  }
  return $taken
}

# The tree builder would put the SRAMs on the lanes' macro tree, which is balanced to the lanes'
# insertion delay and clocks the SRAMs far ahead of the registers that they talk to. Their clock
# pins leave the net here and join the register tree after it is built.
set ::sram_clock_pins [take_clock_pins fakeram*]

# The lanes' clk pins leave the net too: left on it, the builder balances the register tree
# against the lanes' insertion delay with chains of delay buffers (seventeen in series in the
# next run at global route, about 700 ps of insertion at SS). They get a trunk of their own
# after the tree is built (clock_trunk.tcl).
set ::lane_clock_pins [take_clock_pins chert_lane]

# The tree builder clones a clock gate whose sinks lie far apart and joins each clone's SE pin to
# the gate's scan enable net. The scan enable tree's nets are dont_touch (scan_enable.tcl), and odb
# refuses the connection (ODB-0373), so the nets that reach a clock gate's SE pin lose the mark for
# the tree alone; post_cts.tcl sets it again.
set ::gate_enable_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[$net isDoNotTouch] && [lsearch -exact $::gate_enable_nets [$net getName]] < 0} {
    $net setDoNotTouch 0
    lappend ::gate_enable_nets [$net getName]
  }
}
utl::info FLW 906 "dont_touch lifted for the tree on [llength $::gate_enable_nets] scan enable nets of clock gates"
