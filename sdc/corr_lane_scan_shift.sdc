# Lane constraints, mode scan_shift

set mode scan_shift
source [file join [file dirname [info script]] corr_lane.sdc]
