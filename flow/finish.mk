# M8 and M9 get a resistance for the flow's own drop analysis, and every corner reads the
# extracted parasitics
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl

# timing ECO between detailed routing and fill
include $(FLOW_DIR)/eco.mk
