# Each opnd_ port lies on its lane pin, so the router leaves the net without a wire and the flow
# takes it for unrouted. A wire inside the shared pin shape records the joint.
set block [ord::get_db_block]
set count 0
foreach bterm [$block getBTerms] {
  if {![string match opnd_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {[$net getWire] ne "NULL"} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set half_width [expr {[$layer getWidth] / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {[$box yMin] + $half_width}]
  $encoder addPoint $x [expr {[$box yMax] - $half_width}]
  $encoder end
  incr count
}
utl::info FLW 960 "$count operand stubs given a wire inside their pins"
