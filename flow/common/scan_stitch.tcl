set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at_port {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# net behind an input port's buffer; where buffer_ports found no load to buffer, one is added
proc buffered_input {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set stem [string trim [regsub -all {\W+} $name _] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] "${stem}_buffer"]
  set inner [odb::dbNet_create $block "${stem}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  place_at_port $buffer $bterm
  return $inner
}

# drive an output port from a net through a buffer of its own, removing the constant that
# held it until now
proc drive_output {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set output [$bterm getNet]
  set dead {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend dead [$iterm getInst]
      $iterm disconnect
    }
  }
  while {[llength $dead]} {
    set inst [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
        set driver [[lindex [$input getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]] || [string match BUF* [[$driver getMaster] getName]]} {
          lappend dead $driver
        }
      }
    }
  }
  set stem [string trim [regsub -all {\W+} $name _] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] "${stem}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_at_port $buffer $bterm
}

# serpentine through bands of the given height, downwards or upwards
proc serpentine {flops band direction} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$direction eq "down" ? -$row : $row}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $key $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

# scan flops by clock branch: the net on their clock pin, the root or a clock gate's output
set branches {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend branches [[$inst findITerm CLK] getNet] $inst
  }
}
set total 0
dict for {net members} $branches {
  incr total [llength $members]
}
if {$total < 2 * $chains} {
  utl::error FLW 930 "$total scan flops cannot fill $chains chains"
}

# Branches follow each other by the position of their centroids, and each is stitched by
# location on its own, turning at every branch. A scan hop between a gated and an ungated
# branch carries their skew as hold, so there is one such hop for each branch at most.
set band [ord::microns_to_dbu 2.16]
set centres {}
dict for {net members} $branches {
  set x 0
  set y 0
  foreach inst $members {
    lassign [centre $inst] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $members]
  set row [expr {$y / $count / [ord::microns_to_dbu 30.0]}]
  set along [expr {$row % 2 ? -$x / $count : $x / $count}]
  lappend centres [list [expr {-$row}] $along $net]
}
set centres [lsort -integer -index 1 $centres]
set flops {}
set direction down
foreach entry [lsort -integer -index 0 $centres] {
  lappend flops {*}[serpentine [dict get $branches [lindex $entry 2]] $band $direction]
  set direction [expr {$direction eq "down" ? "up" : "down"}]
}

# chain i takes the i-th equal part of that order
set order {}
for {set i 0} {$i < $chains} {incr i} {
  set first [expr {$i * $total / $chains}]
  set last [expr {($i + 1) * $total / $chains - 1}]
  set chain [lrange $flops $first $last]

  # a synchronizer's flop never ends a chain
  if {[info exists ::env(SCAN_NOT_LAST)] && $::env(SCAN_NOT_LAST) ne ""} {
    set position [expr {[llength $chain] - 1}]
    while {$position > 0 && [regexp $::env(SCAN_NOT_LAST) [[lindex $chain $position] getName]]} {
      incr position -1
    }
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
  }
  lappend order $chain
}

# scan enable on every flop
set scan_enable [buffered_input scan_en]
foreach inst $flops {
  [$inst findITerm SE] connect $scan_enable
}

# stitch each chain from scan_in[i] to scan_out[i]
for {set i 0} {$i < $chains} {incr i} {
  set previous [buffered_input "scan_in\[$i\]"]
  foreach inst [lindex $order $i] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_output "scan_out\[$i\]" $previous
}

# the new buffers, and those of the port and timing-driven buffering, join the supplies
global_connect

# chain order for the scan shift simulation: one flop a line, scan_in first
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "chain\tposition\tinstance"
for {set i 0} {$i < $chains} {incr i} {
  set position 0
  foreach inst [lindex $order $i] {
    puts $file "$i\t$position\t[$inst getName]"
    incr position
  }
}
close $file
utl::info FLW 931 "stitched $total scan flops of [dict size $branches] clock branches into $chains chains of [llength [lindex $order 0]] to [llength [lindex $order end]]"
