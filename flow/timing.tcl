# Timing of a saved stage in one mode

source flow/common.tcl

read_db $out/$::env(STAGE_DB)
read_corner SS
read_mode $::env(MODE)
set_parasitics
source flow/report.tcl
