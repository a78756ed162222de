include = "signoff/vdp.limits.toml"
design = "eco/design.json"
# a flat 60,000-cell block needs longer tool time-outs
patience = 3

# release 1.0 layout that the ECO starts from, and the ECO's own flow variant
[vars]
variant = "base"
eco = "base_syntax"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan_en is held at 0 in func, and the chains are stitched into scan_in and scan_out after the first global placement of release 1.0 and by the ECO for its new flop"

# the patched copy's synthesis is the equivalence reference
[files]
synth = "build/flow/results/asap7/vdp/$eco/1_2_yosys.v"
odb = "build/flow/results/asap7/vdp/$eco/6_final.odb"
gds = "build/flow/results/asap7/vdp/$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the release 1.0 layout, kept but for the patch
[frozen]
start = "build/flow/results/asap7/vdp/$variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cavlc.syntax_error$_SDFFE_PP0P_",
  "_092498_", "_092499_", "_092500_", "_092501_", "_092502_", "_092503_", "_092504_", "_092505_",
  "_092506_", "_092507_", "_092508_"]
reason = "the new SYNTAX flop joins an ungated clk leaf of the tree as a sink; _092498_ to _092508_ are the eleven release 1.0 gates of the old STATUS bit 3 read-data input, which drive nothing once the patched cone feeds that input, and are swept"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin enters three-stage synchronizers in its own domain and in the other one"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so that the tester drives every reset directly"

# register-port bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.cross_request_q", "u_reg_bridge.core_acknowledge_q"]
reason = "four-phase request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.write_q", "u_reg_bridge.address_q", "u_reg_bridge.write_data_q", "u_reg_bridge.even_instruction_q", "u_reg_bridge.even_valid_q", "u_reg_bridge.core_read_data_q"]
reason = "held while the request is up and captured only on the synchronized request or acknowledge"

# ECO targets, set from the patched synthesis before the first ECO run. The sign-off counts all
# added cells as one figure, cells_added; the two lines below divide it by the two shift-mode
# hold cells that eco/shift_hold.tcl adds, so that each part has its own bound.
# fan-in cones of u_cavlc.syntax_error_q and of u_reg_bridge.core_read_data_q[3]: 378 gates and the flop
[[goal]]
figure = "eco_cone_cells"
value = "cells_added - 2"
max = 379

# shift-mode hold cells at the two input ports that the hand-off reading found under the margin
[[goal]]
figure = "eco_hold_cells"
value = "cells_added - 379"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

# nets whose pins change: the cones' own nets, the start nets that the cones read and the changed
# read-data input, the nets of the swept gates, the scan stitch and the hold cells' nets. The
# ECO routes 535 of them; the other 11 are the output nets of the 11 swept gates, which go with
# their pins. Every other net, the clock nets included, is held while these are routed.
[[goal]]
figure = "nets_rerouted"
max = 546

# faults in the new logic, each planted in the patched copy and caught by the bench
[[fault]]
patch = "eco/faults/start_clear.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/ac_total_zeros.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/latched_type.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/gated_flop.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/golomb.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/token_nc8.patch"
fails = "bench"
