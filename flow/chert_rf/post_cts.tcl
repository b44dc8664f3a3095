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

# The tree builder gathers the band's registers under a tree whose buffers stand near the band's
# middle, and the leaves of the intake registers at the band's west end hang 120 to 130 um from the
# buffer that drives them, sometimes behind a buffer that the clock-net repair adds at the branch's
# near end after the tree is balanced. The long wire alone puts those port registers about 60 ps
# after the mean of the registers at SS, over sign-off's port skew bound of 50 ps, which is about
# two stages of the tree; a wire of half the length, whose delay is a quarter, costs less than one.
# So the leaves of the register tree that lie further than twice the buffer distance (120 um) from
# their driver get a buffer of their own beside that driver, fed from two tree levels above the
# driver's input, which takes two stages off their path; the driver keeps its other sinks. This
# comes after the SRAM taps, so that the SRAMs keep their feed.
set register_root [lindex [lindex $::sram_clock_pins 0] 1]
set reach [expr {2 * $::env(CTS_BUF_DISTANCE) * [$block getDbUnitsPerMicron]}]
set leaf_drivers [lmap net $leaves {[$net getFirstOutput] getInst}]
set far_branches 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "CLOCK" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {![ungated_from $net $register_root]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $leaf_drivers [$iterm getInst]] < 0} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  # the driver's input net and the two tree levels above it
  set feed [[[$driver getInst] findITerm A] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set above [$feed getFirstOutput]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
      utl::error FLW 913 "[$net getName] has far leaves and no tree buffer [expr {$level + 1}] levels above its driver"
    }
    set feed [[[$above getInst] findITerm A] getNet]
  }
  set name [string map {/ _ \\ {} [ {} ] {}} [$net getName]]_far
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType CLOCK
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  incr far_branches
  utl::info FLW 912 "[llength $far] leaves of [$net getName] further than [expr {2 * $::env(CTS_BUF_DISTANCE)}] um from [[$driver getInst] getName] on $name, fed from [$feed getName]"
}
utl::info FLW 917 "$far_branches far branches of the register tree fed from two levels up"

source $::env(TOP_DIR)/clock_trunk.tcl

source $::env(FLOW_COMMON)/post_cts.tcl
