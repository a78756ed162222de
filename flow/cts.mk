# LVT trunk buffers with wire estimated on M5
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# timing repair runs in the hook, after the constraints are read against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
