export PLACE_DENSITY ?= 0.60

# scan chains, stitched after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_REG_CLK_CHAIN = 7

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pin_place.tcl
export PIXEL_PIN_ORDER = $(FLOW_DIR)/pixel_pin_order.txt
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# timing repair
# Hold is repaired to 16 ps on estimated wires: the routed and extracted database read 7.5 ps
# less than the repair's 10 ps in run r10, and the specification asks 10 ps at sign-off.
export SETUP_SLACK_MARGIN ?= 0
export HOLD_SLACK_MARGIN ?= 16
export TNS_END_PERCENT ?= 100

# the flow stops on an unconstrained endpoint, an unmatched name, an illegal macro or a loose supply
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl

# cells that repair adds to the permute unit join its fence
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/fence_members.tcl
