# Lane constraints for the abstract views

set mode views
set abstract_view 1
source [file join [file dirname [info script]] corr_lane.sdc]
