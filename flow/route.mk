# tree nets above the leaves on M5 to M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# design repair again after setup repair
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Plain fillers only. Decap cells placed after detailed routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# none in r8, whose global route left every layer at most 35% full
export GRT_LAYER_ADJUSTMENTS ?=
