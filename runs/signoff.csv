name,figure,value
vdp,bench_interp_lanes,4
vdp,bench_lanes_w16_luma_pixels_per_cycle,4
vdp,bench_lanes_w4_luma_pixels_per_cycle,4
vdp,bench_lanes_w8_luma_pixels_per_cycle,4
vdp,bench_luma_pixels_per_cycle,4
vdp,bench_transform_cycles_per_block,2
vdp,cell_area_um2,9175.18
vdp,core_area_um2,30874.8
vdp,die_area_um2,31641.7
vdp,excepted_endpoints,3652
vdp,exceptions,14
vdp,hold_slack_ns,0.011111
vdp,luma_pixels_per_lane_cycle,1
vdp,max_delays_ns,11.122
vdp,period_ns,1.122
vdp,power_mw,49.9729
vdp,setup_slack_ns,0.005408
vdp,synth_cells,60517
vdp,timed_endpoints,35298
vdp,wire_length_um,446532
vdp_eco,bench_interp_lanes,4
vdp_eco,bench_lanes_w16_luma_pixels_per_cycle,4
vdp_eco,bench_lanes_w4_luma_pixels_per_cycle,4
vdp_eco,bench_lanes_w8_luma_pixels_per_cycle,4
vdp_eco,bench_luma_pixels_per_cycle,4
vdp_eco,bench_transform_cycles_per_block,2
vdp_eco,cell_area_um2,9107.13
vdp_eco,core_area_um2,30874.8
vdp_eco,die_area_um2,31641.7
vdp_eco,eco_cone_cells,379
vdp_eco,eco_hold_cells,2
vdp_eco,excepted_endpoints,4428
vdp_eco,exceptions,14
vdp_eco,hold_slack_ns,0.011556
vdp_eco,luma_pixels_per_lane_cycle,1
vdp_eco,max_delays_ns,11.122
vdp_eco,period_ns,1.122
vdp_eco,power_mw,50.0112
vdp_eco,setup_slack_ns,0.008377
vdp_eco,synth_cells,60672
vdp_eco,timed_endpoints,35232
vdp_eco,wire_length_um,459414
