# Checks the wiring around the nets that a round of the timing ECO routed again, in a session of
# its own, since the router's check in the session of the route still sees the held nets as
# special ones. Reads ECO_CHECK_ODB, checks each box of ECO_CHECK_BOXES (a Tcl list of
# {x1 y1 x2 y2} in database units) and writes every marker to ECO_CHECK_REPORT.
read_db $::env(ECO_CHECK_ODB)
set file [open $::env(ECO_CHECK_BOXES)]
set boxes [read $file]
close $file
set report [open $::env(ECO_CHECK_REPORT).partial w]
set index 0
foreach box $boxes {
  set part $::env(ECO_CHECK_REPORT).$index
  file delete $part
  drt::check_drc -box $box -output_file $part -marker_name eco_check
  if {![file readable $part]} {
    error "check_drc wrote no report for box $box"
  }
  set file [open $part]
  puts -nonewline $report [read $file]
  close $file
  file delete $part
  incr index
}
close $report
file rename -force $::env(ECO_CHECK_REPORT).partial $::env(ECO_CHECK_REPORT)
utl::info FLW 948 "$index boxes checked"
