include = "signoff/vdp.limits.toml"
design = "eco/design.json"
# a flat 60,000-cell block needs longer tool time-outs
patience = 3

# flow variant whose layout is judged (make signoff FLOW_VARIANT=...)
[vars]
variant = "base"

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
reason = "scan_en is held at 0 in func, and the chains are stitched into scan_in and scan_out after the first global placement"

[files]
synth = "build/flow/results/asap7/vdp/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/vdp/$variant/6_final.odb"
gds = "build/flow/results/asap7/vdp/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# faults in the logic that the patches add, each planted in the patched copy and caught by the bench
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

[[fault]]
patch = "eco/faults/scalar_reset_gate.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/xldc_odd_destination.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/held_stream_word.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/held_fill_word.patch"
fails = "bench"
