# clock tree
# Timing is repaired in the tree's own hook, after the SDC is read again with
# the tree built, so the port delays count from the real register arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LANE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(LANE_FLOW)/cts_post.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# hold inside the lane reads a few ps worse in flat timing than alone
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# routing and finish
export SKIP_REPORT_METRICS = 1
