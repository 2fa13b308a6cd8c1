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

# Repair after global route's own, on placement estimates
# Full pass 5's sign-off found what global route's repair left: hold in shift short by 23.8 ps at FF at
# the scan_in and ring_in_data inputs, whose shift budgets the flow did not carry until then
# (flow/timing_mode.tcl); hold in func short by 0.5 ps at FF at two scan inputs; and 9 signal pins over
# the 320 ps slew limit at the inputs of gates that global route's setup repair had cloned after its own
# repair_design. So slew and capacitance are repaired once more, then hold in func and in shift with the
# clock tree's margin. Setup is not touched here. The parasitics are placement estimates: in this
# session global route's guides do not give every net a tree (RSZ-0074 on a net that the repair had
# cloned), and without one the estimate reads no wire at all. Clock wires take M5's resistance, as in the
# clock-tree stage (flow/cts_pre.tcl).
source [file join [file dirname [info script]] timing_mode.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
timing_mode func
timing_report "Pre-route repair, before, func"
shift_port_budgets
timing_report "Pre-route repair, before, shift"
report_checks -path_delay min -format full_clock_expanded -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
timing_mode func

global_route -start_incremental
# 10% of slew margin: pass 6's placement estimate read net34015 (a BUFx6f and 43 loads) under the 320 ps
# limit, sign-off 323.6 ps at FF, and threshold voltages alone brought it only to 320.4 ps
repair_design -slew_margin 10 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
timing_mode shift
# The parameter registers take their staged values from the register ring's tree, which under scan_clk
# arrives about 60 ps ahead of the core's. The routed run of 404dcd2 read these paths at -4.4 ps of hold in
# shift at FF after extraction (worst u_param_regs.staged[228] to params[228], 32 endpoints), where this
# stage's estimate had them at +10 ps or more: the estimate reads the two trees 14.4 ps closer than
# extraction does. So the repair asks these registers for 15 ps more hold, as a clock uncertainty on their
# clock pins that holds for this repair only. The synchronizers' first stages capture across trees in
# the same way: the whole run of 9c0bec8, which had the rule for the parameter registers alone, missed
# hold by 0.7 ps from g_slice[0].u_rate_buffer.lane_flush_ack (lane tree) to
# u_lane_control_sync.stage0_q[1] (core tree), where this stage's estimate read +10.7 ps; their 53 clock
# pins take the same rule.
set crossing_clock_pins [get_pins {u_param_regs.params*/CLK *stage0_q*/CLK}]
set_clock_uncertainty -hold [expr {8 + 15}] $crossing_clock_pins
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_clock_uncertainty -hold $crossing_clock_pins
timing_mode func
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -placement
timing_report "Pre-route repair, after, func"
timing_mode shift
timing_report "Pre-route repair, after, shift"
timing_mode func
