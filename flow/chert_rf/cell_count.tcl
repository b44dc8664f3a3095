read_db $::env(RESULTS_DIR)/$::env(CELL_COUNT_STAGE).odb

# cells by kind and by threshold voltage
set counts [dict create macro 0 flop 0 clock_gate 0 buffer 0 inverter 0 tie 0 tap 0 logic 0]
set flavours [dict create L 0 R 0 SL 0]
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gate
  } elseif {[$master isSequential]} {
    dict incr counts flop
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffer
  } elseif {[string match INV* $name]} {
    dict incr counts inverter
  } elseif {[string match TIE* $name]} {
    dict incr counts tie
  } else {
    dict incr counts logic
  }
}

set cells [expr {[tcl::mathop::+ {*}[dict values $flavours]]}]
set logic_only [expr {$cells - [dict get $counts buffer] - [dict get $counts inverter] - [dict get $counts tie] - [dict get $counts tap]}]
# rows exist only where the top places cells: the band and the channels, less the macro halos
set row_area 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}

set report [open $::env(CELL_COUNT_REPORT) w]
puts $report "stage            $::env(CELL_COUNT_STAGE)"
puts $report "standard cells   $cells"
puts $report "logic only       $logic_only (no buffers, inverters, ties or taps)"
dict for {kind count} $counts {
  puts $report [format "%-16s %d" $kind $count]
}
if {$row_area > 0} {
  puts $report [format "cell area        %.0f um2 of %.0f um2 in rows (%.1f%%)" \
    [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}] [expr {100.0 * $cell_area / $row_area}]]
}
dict for {flavour count} $flavours {
  puts $report [format "%-16s %d (%.1f%%)" "${flavour}VT" $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $report
