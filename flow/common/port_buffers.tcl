# Global placement pulls each port buffer towards its loads, up to 150 um from its port, and the
# port's own wire then breaks the input slew limit. Each buffer goes back next to its port, and
# repair buffers the long net on the inner side.
source $::env(FLOW_COMMON)/ports.tcl
set block [ord::get_db_block]

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(input|output)\d+$} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  $inst setLocation {*}[next_to_port $inst $bterm]
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 965 "$moved port buffers placed next to their ports"
