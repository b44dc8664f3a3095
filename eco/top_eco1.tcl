# The top of revision eco1 is the top's final database with the lanes on the eco1 lane's abstract.
# Nothing of the top's own changes, so the database goes straight to the flow's final report.
read_db $::env(REVISION_START_ODB)

# The router's access points on the lanes' pins keep pointing into the old abstract once it is
# destroyed, and a later route that clears them crashes. They go first, since every route makes
# its own.
foreach point [[ord::get_db_block] getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
# the top's timing ECO put the lanes on a library chert_lane_final already
set ::env(LANE_ABSTRACT_LIBRARY) chert_lane_eco1
source $::env(TOP_DIR)/lane_abstract.tcl
write_db $::env(RESULTS_DIR)/6_1_fill.odb
