# Modes for the flow's own timing after the clock tree (flow/cts_post.tcl, flow/route_pre.tcl,
# flow/eco_vt.tcl, flow/eco_timing.tcl)
#
# Shift mode is the flow's constraints with test_mode at 1 and scan_clk as the shift constraints define
# it. scan_clk is made once and then kept: in func, test_mode at 0 stops it at the three root muxes, so it
# reaches no register, and it is asynchronous to the functional clocks in both modes. The shift
# constraints' own file is not read, since its port delays would replace the functional ones.
# Worst setup and hold slack and setup TNS, under a heading
proc timing_report {heading} {
  puts "$heading:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

proc timing_mode {mode} {
  if {$mode eq "shift"} {
    if {![llength [get_clocks -quiet scan_clk]]} {
      create_clock -name scan_clk -period 10000 [get_ports scan_clk]
      set_clock_uncertainty -setup 40 [get_clocks scan_clk]
      set_clock_uncertainty -hold 8 [get_clocks scan_clk]
      set_propagated_clock [get_clocks scan_clk]
      set_clock_groups -asynchronous -name flow_scan_clk -group [get_clocks scan_clk] \
        -group [get_clocks {core_clk lane_clk ring_clk fclk_*}]
    }
    set_case_analysis 1 [get_ports test_mode]
  } else {
    set_case_analysis 0 [get_ports test_mode]
  }
}

# The tester's port budgets of shift mode, as the shift constraints set them: 2.5 ns either way against
# the mean scan_clk arrival at the registers, at each corner. They are added to the functional delays of
# the same ports (scan_clk is asynchronous to those clocks) and, since an input delay with a reference
# pin can be neither replaced nor removed, they are set once, after the clock tree's last change, and
# stay in func, where scan_clk reaches no register. Without them the flow timed the scan_in and
# ring_in_data inputs in shift against the functional budgets of other clocks, and full pass 5's
# sign-off found their hold short by 23.8 ps at FF.
#
# Each later stage's SDC carries these budgets. Set again there, they take the new reference register,
# but OpenSTA merges the values and keeps the lower hold delay, so a stage that wants a smaller
# allowance loads its SDC without them (flow/eco_vt.tcl).
#
# The flow asks the tester's inputs for 30 ps more hold than the shift constraints do. Its placement
# estimates read the ring_clk and lane_clk registers' scan_clk arrival about 27 ps earlier against the
# core_clk registers' mean than sign-off's extraction: on full pass 5's global-route database the flow
# read the worst of these paths at +3.6 ps where sign-off read -23.8 ps at FF on the routed block.
set ::shift_input_hold_extra 30
proc shift_port_budgets {} {
  if {[info exists ::shift_port_budgets_set]} {
    return
  }
  # at_mean_arrival comes with the sign-off command's SDC procedures, which the constraints source; a
  # session that read only a written SDC lacks them
  if {[info commands at_mean_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  timing_mode shift
  set outside [at_mean_arrival scan_clk]
  set inputs [get_ports {scan_in[*] pix_data[*] pix_valid pix_sof pix_sol pix_slice[*] ring_in_data[*] ring_in_valid}]
  set outputs [get_ports {scan_out[*] pix_ready ring_out_data[*] ring_out_valid lane_data[*] lane_valid[*]}]
  set_input_delay {*}$outside -add_delay -max 2500 $inputs
  set_input_delay {*}$outside -add_delay -min [expr {-$::shift_input_hold_extra}] $inputs
  set_output_delay {*}$outside -add_delay -max 2500 $outputs
  set_output_delay {*}$outside -add_delay -min 0 $outputs
  # Without a fresh search, the first worst slack after new budgets read -3,032.8 ps of setup in shift on
  # the whole run's routed block, where report_checks found nothing below +1,195.6 ps
  sta::arrivals_invalid
  puts "Shift mode: tester port budgets against scan_clk at [sta::get_full_name [lindex $outside 3]]"
  set ::shift_port_budgets_set 1
}
