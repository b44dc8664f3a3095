# ECO hook of the top: the lanes in the top's database take the abstract of the lane's final views.
# The top reads the lane's LEF once, at its floorplan, so a top laid out before the lane's last
# change keeps that day's obstructions. The pins and the size must be the same, or the top must be
# laid out again; the obstructions may differ. Only the first round reads the views.
if {$::env(ECO_ROUND) != 1} {
  return
}
set lane_lef $::env(LANE_VIEWS_DIR)/chert_lane.lef
if {![file readable $lane_lef]} {
  error "no lane abstract $lane_lef"
}

proc abstract_shapes {master} {
  set shapes [list size [$master getWidth] [$master getHeight]]
  set blocked {}
  foreach box [$master getObstructions] {
    if {![$box isVia]} {
      lappend blocked [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pins {}
  foreach term [$master getMTerms] {
    set boxes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$term getName] [$term getIoType] [lsort -unique $boxes]]
  }
  return [list $shapes [lsort -unique $blocked] [lsort $pins]]
}

set db [ord::get_db]
set laid_out [$db findMaster chert_lane]
if {$laid_out eq "NULL"} {
  error "the top's database has no chert_lane master"
}
# A library takes its file's name, and the top's database already has one named chert_lane, and
# after the top's timing ECO one named chert_lane_final as well: a revision's top names its own
# (LANE_ABSTRACT_LIBRARY). The copy stays out of the results folder, whose LEF files the GDS merge
# reads as well.
set library chert_lane_final
if {[info exists ::env(LANE_ABSTRACT_LIBRARY)]} {
  set library $::env(LANE_ABSTRACT_LIBRARY)
}
if {[$db findLib $library] ne "NULL"} {
  error "the top's database has a library $library already, which read_lef would not replace"
}
set copy $::env(OBJECTS_DIR)/$library.lef
file copy -force $lane_lef $copy
read_lef -library $copy
set final_lib [$db findLib $library]
set final [expr {$final_lib eq "NULL" ? "NULL" : [$final_lib findMaster chert_lane]}]
if {$final eq "NULL"} {
  error "$lane_lef has no chert_lane master"
}
lassign [abstract_shapes $laid_out] old_size old_blocked old_pins
lassign [abstract_shapes $final] new_size new_blocked new_pins
if {$old_size ne $new_size || $old_pins ne $new_pins} {
  error "the lane's final abstract differs from the laid-out one in size or pins: the top must be laid out again"
}
# access points refer to the master's pins and would outlive it
foreach point [[ord::get_db_block] getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $laid_out} {
    if {![$inst swapMaster $final]} {
      error "[$inst getName] did not take the lane's final abstract"
    }
    incr lanes
  }
}
odb::dbMaster_destroy $laid_out
utl::info FLW 954 "$lanes lanes on the final abstract; obstructions [expr {$old_blocked eq $new_blocked ? "unchanged" : "changed"}]"
