# Extraction stops on a wire that lies inside a pin (ODB-0420), so the operand stubs' wires,
# which only served the router's completeness check, are taken out again.
set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match opnd_* [$bterm getName]]} {
    continue
  }
  set wire [[$bterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr count
  }
}
utl::info FLW 961 "$count operand stub wires taken out before extraction"
