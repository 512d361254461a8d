# Top constraints, mode func_l

set mode func_l
source [file join [file dirname [info script]] corr_top.sdc]
