# scan shift mode, times in ps and loads in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock transition
# Every pin of both trees (buffers, clock gates, SRAM and register clock pins) at most 80 ps at
# every corner: the typical corner's 60 ps limit scaled by the slow corner's tree delay
# ratio of 1.32, and a point of the clock cells' characterized tables (5 to 320 ps)
set_max_transition -clock_path 80 [all_clocks]

# mode
# scan_mode high bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan input of every scan flop and turns on every clock gate's test enable
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical-corner view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# core-clock ports, 30% of the period
set core_in [get_ports {bs_valid bs_data[*] rf_valid rf_data[*] px_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {bs_ready rf_ready px_valid px_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# register-port ports and chain 7
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_out [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_outside -max 3000 $register_in
set_input_delay {*}$reg_outside -min 0 $register_in
set_output_delay {*}$reg_outside -max 3000 $register_out
set_output_delay {*}$reg_outside -min 0 $register_out

# test control and resets, which reach both domains
set test_in [get_ports {scan_en scan_mode rst_n reg_rst_n}]
set_input_delay {*}$core_outside -max 3000 $test_in
set_input_delay {*}$core_outside -min 0 $test_in
set_input_delay {*}$reg_outside -max 3000 -add_delay $test_in
set_input_delay {*}$reg_outside -min 0 -add_delay $test_in

# asynchronous crossings
# clk and reg_clk stay asynchronous while shifting, and no chain crosses between them. A
# functional crossing, and the copy of a reset pin's input delay against the other domain's
# clock, is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# reg_clk to clk, bounded likewise
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# a crossing has no hold check, because the synchronizer resolves the capture edge, and a
# reset pin keeps its hold check against its own domain's clock only
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# reg_clk to clk, likewise
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
