# LVT tree buffers, wire estimated on M5, SRAM pins on the register tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export CLOCK_GATE_SINKS = 12
export CLOCK_GATE_SPAN_UM = 20
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L
export CLOCK_PORT_GATE_SINKS = 4

# Only the two root nets get a tree. Below a clock gate its copies drive their flops directly.
# The gates' clock pins are balanced with the flops, not ahead of them by the gate's own
# delay, because they count as sinks of the skew cap.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -distance_between_buffers 40 -no_insertion_delay -clk_nets {clk reg_clk}

# SRAM leaf buffers, and port registers clocked more than PORT_EARLY_PS ahead of the mean or
# PORT_LATE_PS after it, and sinks clocked more than SINK_EARLY_PS ahead of it
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export ROOT_SPLIT_CELL = BUFx12_ASAP7_75t_L
export ROOT_SPLIT_UM = 60
export SRAM_CLOCK_CELL = BUFx12_ASAP7_75t_L
export PORT_EARLY_PS = 15
export PORT_LATE_PS = 22
export PORT_DELAY_CELL = BUFx2_ASAP7_75t_L
# the delay cell's delay at the slow corner on the routed layout (runs/release_1_2.rst), and the
# sinks of either tree clocked more than SINK_EARLY_PS ahead of its mean
export PORT_DELAY_PS = 24
export SINK_EARLY_PS = 40

# timing repair runs in the hook, after the constraints are read against the tree
export SKIP_CTS_REPAIR_TIMING = 1
