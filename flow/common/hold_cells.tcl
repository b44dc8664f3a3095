# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform's *xp* pattern bars
# with the weak gates. The pattern is replaced by the names it matches, less the delay cells; the stages
# set the list again before their repairs.
set names {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {[string match {*xp*} $pattern]} {
    foreach cell [get_lib_cells */$pattern] {
      set name [$cell name]
      if {![string match HB* $name]} {
        lappend names $name
      }
    }
  } else {
    lappend names $pattern
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $names]
unset_dont_use [get_lib_cells */HB*]
