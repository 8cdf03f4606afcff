# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                  -root_buf BUFx12_ASAP7_75t_R -apply_ndr none
# Timing is repaired in clock_post.tcl, after the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
