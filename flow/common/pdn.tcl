proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# M1 and M2 rails on every row boundary
proc add_rails {grid} {
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_connect -grid $grid -layers {M1 M2}
}

# SRAM supply pins are M4 bars across the macro, joined by vias to every strap that crosses them
proc add_sram_grids {strap_layer halo} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  if {![dict size $masters]} {
    return
  }
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells [dict keys $masters] \
    -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid srams -layers [list M4 $strap_layer]
}
