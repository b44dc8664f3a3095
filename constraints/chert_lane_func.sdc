set lane_mode func
set scan_en_case 0
source [file join [file dirname [info script]] chert_lane.sdc]
