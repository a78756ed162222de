# Outline, fixed at RTL freeze. The numbers were derived once, from 48% starting utilization
# and a 1.2:1 core over the frozen RTL's first synthesis (7,651.5 um2 of cells and 7,174.0 um2
# of macros), rounded to whole sites and rows, with the core 1.08 um inside the die. From then
# on they are constants, so that no later synthesis, ECO or tool update moves the outline.
export DIE_AREA = 0 0 194.670 162.540
export CORE_AREA = 1.080 1.080 193.590 161.460
export TARGET_UTILIZATION = 48
export TARGET_ASPECT_RATIO = 1.2
# synthesized area of each run, for the record only
export SYNTH_AREA_FILE ?= $(WORK_HOME)/synth_area.mk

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
