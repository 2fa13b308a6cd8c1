# Detailed routing on the pre-route repair's database (flow/route_prepare.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre.odb 5_1_grt.sdc

# ORFS's own detailed routing. Its load_design of 5_1_grt.odb returns at once, since a design is loaded.
source $::env(SCRIPTS_DIR)/detail_route.tcl
