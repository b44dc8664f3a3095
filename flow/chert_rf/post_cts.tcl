set block [ord::get_db_block]

# the scan enable nets that the tree builder was let to touch (pre_cts.tcl) are dont_touch again
foreach name $::gate_enable_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 907 "scan enable net $name is gone after the tree"
  }
  $net setDoNotTouch 1
}

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# the net reaches the root through tree buffers alone, with no clock gate on the way
proc ungated_from {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# leaves of the register tree: buffer outputs that clock registers directly
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      set clocks_registers 1
      break
    }
  }
  if {$clocks_registers} {
    lappend leaves $net
  }
}

# Each SRAM gets a clock buffer of its own at its pin, fed from the tree two stages ahead of the
# nearest ungated leaf, so that it sees the clock before that leaf's registers rather than behind
# them. Hung on the leaf itself, the SRAMs were 85 ps late at SS, and their inputs, which need
# 50 ps of hold at every corner, took 792 hold endpoints; fed from one stage ahead, 760.
# The wire from that net to an SRAM runs 40 to 160 um. On the tree's own net it would slow that
# net's buffer and every register below it, and the return buffer's port registers under
# clkbuf_3_7_0 would come more than 50 ps after the registers' mean at SS, over sign-off's port
# skew bound. So the SRAMs of one feed net share a tap buffer of their own beside that net's
# driver, fed from the driver's input: the same stages to the SRAM, and the tree's net keeps its
# load.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach net $leaves {
    if {![ungated_from $net $root]} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 952 "no register-tree leaf of $root for [[$iterm getInst] getName]"
  }
  set feed $best
  for {set level 0} {$level < 2} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tap_name [string map {/ _ \\ {} [ {} ] {}} [$feed getName]]_sram_tap
    set tap [$block findInst $tap_name]
    if {$tap eq "NULL"} {
      set tap [odb::dbInst_create $block $sram_buffer $tap_name]
      $tap setLocation {*}[[$driver getInst] getLocation]
      $tap setPlacementStatus PLACED
      [$tap findITerm A] connect [[[$driver getInst] findITerm A] getNet]
      set tap_net [odb::dbNet_create $block ${tap_name}_net]
      $tap_net setSigType CLOCK
      [$tap findITerm Y] connect $tap_net
      utl::info FLW 916 "$tap_name beside [[$driver getInst] getName] feeds the SRAMs that [$feed getName] took"
    }
    set feed [[$tap findITerm Y] getNet]
  }
  set name [string map {/ _} [[$iterm getInst] getName]]_clock
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 953 "[[$iterm getInst] getName] clocked from [$feed getName] ahead of [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# A branch that the tree builder leaves longer than its buffer distance gets a buffer from the
# clock-net repair after the tree is balanced (a "wire" buffer, at the branch's near end). The
# registers beyond it see one stage more than their peers and the long wire's delay on top: the
# intake registers at the band's west end, 130 um out, arrive about 55 ps after the mean of the
# registers at SS on the routed top, over sign-off's port skew bound of 50 ps. Such a buffer is fed
# from the tree two levels above its driver, which takes two stages off that path, and its sinks
# within the buffer distance of it, which have no long wire, go to its driver's net, where they
# have their peers' stages. This comes after the SRAM buffers, which keep their feed, since a feed
# two levels up would hang their long wires on a net that drives a quarter of the tree.
set reach [expr {$::env(CTS_BUF_DISTANCE) * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  # the net that feeds it and the two tree levels above
  set nets [list [$input getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set driver [[lindex $nets end] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      utl::error FLW 913 "repair buffer [$inst getName] has no tree buffer [expr {$level + 1}] levels above it"
    }
    lappend nets [[[$driver getInst] findITerm A] getNet]
  }
  lassign [$inst getLocation] x y
  set near 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) <= $reach} {
      $iterm disconnect
      $iterm connect [lindex $nets 0]
      incr near
    }
  }
  $input disconnect
  $input connect [lindex $nets 2]
  utl::info FLW 912 "repair buffer [$inst getName] fed from [[lindex $nets 2] getName] in place of [[lindex $nets 0] getName], $near near sinks to that net"
}

source $::env(TOP_DIR)/clock_trunk.tcl

source $::env(FLOW_COMMON)/post_cts.tcl
