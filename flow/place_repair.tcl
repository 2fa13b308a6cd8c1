# Setup repair after repair_design, on placement parasitics; detailed placement follows in the next step

estimate_parasitics -placement

# Repaired to 60 ps, ahead of the tree's skew and the wires of global routing
repair_timing -setup -setup_margin 60 -repair_tns $::env(TNS_END_PERCENT) -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
source [file join [file dirname [info script]] global_connect.tcl]
