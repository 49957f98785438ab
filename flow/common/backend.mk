# clock tree
# Clock buffers are LVT, and the tree is estimated on M5, where its wires run.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_post.tcl
export MIN_CLK_ROUTING_LAYER = M5

# routing
export OR_SEED = 7
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/route_post.tcl

# timing repair keeps 5 ps of setup in hand for what detailed routing changes
export SETUP_SLACK_MARGIN = 5
# The hooks read shift mode for its hold repair, and mode all again after it. Hold cells of shift mode go only
# on nets with this much setup slack in operation, unless the level sets its own floor.
export TIMING_MODE_TCL = $(FLOW_DIR)/common/timing_mode.tcl
export SHIFT_HOLD_SETUP_FLOOR ?= 30

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_pre.tcl
