# Zebrafish-VDP: the specification's limits for the flat block vdp
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0, fakeram7_64x256 = 5.0 }

# clock periods by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.122                  # 891 MHz core clock

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0                    # 200 MHz register port, asynchronous to clk

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz

# uncertainty, [hold, setup], in every mode
[[timing.clock]]
name = ["clk"]
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
uncertainty_ns = [0.008, 0.150]

# port budgets by interface
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["px_*"]
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_transform_cycles_per_block"
max = 2.0

[[goal]]
figure = "bench_interp_lanes"
min = 4.0
max = 16.0

[[goal]]
figure = "luma_pixels_per_lane_cycle"
value = "bench_luma_pixels_per_cycle / bench_interp_lanes"
min = 1.0

# outline fixed at RTL freeze: die 194.67 x 162.54 um, core 192.51 x 160.38 um (48% start, 1.2:1)
[[goal]]
figure = "die_area_um2"
min = 31600.0
max = 31650.0
