# Ahead of detailed routing: the clock rule's widths, and the forwarded-clock trim (flow/lane_trim.tcl), with
# the global routes of the changed nets mended incrementally.

# Every signal layer of ASAP7 from M2 up is RECTONLY, and a clock wire of double width meeting a pin, a via
# or a thinner wire makes a shape that is not a rectangle. With double width, the block's first two
# detailed-routing iterations left 23,967 and then 21,139 Rect Only markers on M2; the 10,000 of them that
# the router's report lists are all on clock nets, as are 7,126 of the 10,000 metal spacing markers it lists.
# The clock rule (clock_double, made after the tree for the trunk and the scan_clk spine) keeps its double
# spacing and takes each layer's own width here; global routing reserved the wider tracks, so its guides
# still hold.
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  if {[$rule getName] ne "clock_double"} {
    continue
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && $layer_rule ne "" && [$layer getType] eq "ROUTING"} {
      $layer_rule setWidth [$layer getWidth]
    }
  }
  puts "Clock rule [$rule getName]: each layer's own width, double spacing"
}

# The forwarded-clock trim: two cells come out of each chain. On the tree's database that put the data at
# the pins within -24.6 to +4.3 ps of fclk at SS and -9.2 to +8.0 ps at FF, against -61.1 to -28.1 and
# -29.6 to -10.2 ps with none out.
source [file join [file dirname [info script]] lane_trim.tcl]
global_route -start_incremental
lane_trim [ord::get_db_block] 2
global_route -end_incremental
