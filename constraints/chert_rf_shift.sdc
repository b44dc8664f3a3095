set top_mode shift
set scan_en_case 1
source [file join [file dirname [info script]] chert_rf.sdc]
