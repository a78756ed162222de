# outline from the synthesized area
export OUTLINE_FILE ?= $(WORK_HOME)/outline.mk
-include $(OUTLINE_FILE)
export TARGET_UTILIZATION = 48
export TARGET_ASPECT_RATIO = 1.2
export CORE_MARGIN_UM = 1.08

# scan flops
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# macros, channel keep-outs and the permute fence
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_CHANNEL_UM = 12
export MACRO_CENTER_GAP_UM = 12
export PERMUTE_PATTERN = *u_permute/*
export PERMUTE_FENCE_DENSITY = 0.40
export PERMUTE_FENCE_TYPE = EXCLUSIVE

# taps and power
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
