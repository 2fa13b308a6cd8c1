# Modes for the flow's own timing after the clock tree (flow/cts_post.tcl, flow/eco_timing.tcl)
# Shift mode is the flow's constraints with test_mode at 1 and scan_clk as defined in the shift
# constraints. Those are not read here, since their port delays refer to a register's clock pin, and such
# an input delay cannot be replaced or removed afterwards. The ports keep their functional delays in shift.
proc timing_mode {mode} {
  if {$mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 40 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
    set_propagated_clock [get_clocks scan_clk]
    set_case_analysis 1 [get_ports test_mode]
  } else {
    set_case_analysis 0 [get_ports test_mode]
    if {[llength [get_clocks -quiet scan_clk]]} {
      delete_clock [get_clocks scan_clk]
    }
  }
}
