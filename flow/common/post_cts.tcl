proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# true when the net is reached from the root through tree buffers alone, with no clock gate between
proc on_ungated_branch {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# each SRAM clock pin joins the leaf net of the nearest register on its own, ungated branch
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
foreach {iterm root} $::sram_clock_pins {
  lassign [centre [$iterm getInst]] x y
  set ranked {}
  foreach register $registers {
    lassign [centre $register] rx ry
    lappend ranked [list [expr {abs($rx - $x) + abs($ry - $y)}] $register]
  }
  set leaf ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set net [[[lindex $entry 1] findITerm CLK] getNet]
    if {[on_ungated_branch $net $root]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 961 "no ungated register leaf for [[$iterm getInst] getName]"
  }
  $iterm connect $leaf
}

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
