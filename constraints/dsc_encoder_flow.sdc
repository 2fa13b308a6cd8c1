# dsc_encoder constraints for placement, the clock tree and routing, times in ps and loads in fF
#
# The functional constraints with scan_en left free: repair then sees the shift paths into every SI pin
# at core_clk, lane_clk and ring_clk and mends their hold, which a held scan_en would hide. test_mode stays
# at 0, so the root muxes pass the functional clocks; scan_clk reaches the same trees through one mux.
# Sign-off reads the func and shift files, each with its own case analysis.

source constraints/dsc_encoder_func.sdc
unset_case_analysis [get_ports scan_en]
