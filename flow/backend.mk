# ORFS settings of dsc_encoder from the clock tree on, included by config.mk

# Clock tree
# Clock buffers are named in SLVT, with a BUFx16f at the root; the first threshold voltage of the synthesis
# list sets only the flops (LVT). CTS_ARGS stands in for the stock arguments, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# Port budgets count from the clock arrival once the tree exists, so the stock repair after the tree is
# skipped and the hook repairs after reading the SDC again. ORFS unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)


# Repair margins
# Hold is repaired with 10 ps to spare at both corners, since the block's hold inside a chip's flat timing
# reads a few picoseconds worse than alone. Setup is repaired to 40 ps after the tree and at global route,
# since routing and extraction moved the loop core's paths by that much.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 40

# Final report
# The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
