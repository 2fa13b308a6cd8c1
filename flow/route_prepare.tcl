# Pre-route repair in a process of its own, ahead of detailed routing (flow/route_detail.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

source [file join [file dirname [info script]] route_pre.tcl]

write_db $::env(RESULTS_DIR)/5_2_route_pre.odb
