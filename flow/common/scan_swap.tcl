set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0

# scan_replace does not handle the kit's scan cells, so each plain flop is recreated under its own
# name as the scan flop of its Vt; SE and SI stay open until the chains are stitched
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_([A-Z]+)$} $master_name -> vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      utl::error FLW 920 "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr swapped
}
utl::info FLW 921 "swapped $swapped flops for scan flops"
