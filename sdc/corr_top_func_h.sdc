# Top constraints, mode func_h

set mode func_h
source [file join [file dirname [info script]] corr_top.sdc]
