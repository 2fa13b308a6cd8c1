# Ahead of detailed routing: the forwarded-clock trim (flow/lane_trim.tcl), with the global routes of the
# changed nets mended incrementally. Two cells come out of each chain: on the tree's database that put the
# data at the pins within -24.6 to +4.3 ps of fclk at SS and -9.2 to +8.0 ps at FF, against -61.1 to
# -28.1 and -29.6 to -10.2 ps with none out.
source [file join [file dirname [info script]] lane_trim.tcl]
global_route -start_incremental
lane_trim [ord::get_db_block] 2
global_route -end_incremental
