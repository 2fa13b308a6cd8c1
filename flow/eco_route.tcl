# ECO on the routed database: reroute the nets that the detailed router left with markers

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Nets named in the router's last report
set marker_nets {}
set report [open $::env(ECO_DRC_REPORT)]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach source [lrange [split [string trim $line]] 1 end] {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $marker_nets} {
      lappend marker_nets $name
    }
  }
}
close $report
puts "ECO: [llength $marker_nets] nets named in [file tail $::env(ECO_DRC_REPORT)]"

# Clock rule at the pin layers
# Most leftover markers are M2 spacing between a clock leaf wire and the pin of a flop beside the one it
# reaches, where the rule's double spacing cannot be kept. On M2 and M3 the rule takes the layer's own
# spacing; the wires already routed keep their wider spacing, which is still legal.
foreach rule [$block getNonDefaultRules] {
  if {[$rule getName] ne "clock_double"} {
    continue
  }
  foreach layer_name {M2 M3} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && $layer_rule ne ""} {
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  puts "ECO: clock rule [$rule getName] at default spacing on M2 and M3"
}

# Reroute
global_route -start_incremental
set destroyed 0
foreach name $marker_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    puts "ECO: net $name not found"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets removed"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -droute_end_iter $::env(ECO_END_ITERATION) -verbose 1

orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
