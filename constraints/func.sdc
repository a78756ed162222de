# functional mode, times in ps and loads in fF

# clocks
create_clock -name clk -period 1122 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 5000 [get_ports reg_clk]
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
# scan_mode low keeps the reset synchronizers in the path
set_case_analysis 0 [get_ports scan_mode]

# scan_en low selects the functional data input of every scan flop and turns off every clock
# gate's test enable. The layout flow sets
# SCAN_EN_FREE to leave it untied, so that shift paths get hold repair with the functional ones.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# bitstream
set bitstream_in [get_ports {bs_valid bs_data[*]}]
set bitstream_out [get_ports bs_ready]
set_input_delay {*}$core_outside -max 450 $bitstream_in
set_input_delay {*}$core_outside -min 0 $bitstream_in
set_output_delay {*}$core_outside -max 450 $bitstream_out
set_output_delay {*}$core_outside -min 0 $bitstream_out

# reference fill
set fill_in [get_ports {rf_valid rf_data[*]}]
set fill_out [get_ports rf_ready]
set_input_delay {*}$core_outside -max 560 $fill_in
set_input_delay {*}$core_outside -min 0 $fill_in
set_output_delay {*}$core_outside -max 560 $fill_out
set_output_delay {*}$core_outside -min 0 $fill_out

# pixel output
set pixel_in [get_ports px_ready]
set pixel_out [get_ports {px_valid px_data[*]}]
set_input_delay {*}$core_outside -max 505 $pixel_in
set_input_delay {*}$core_outside -min 0 $pixel_in
set_output_delay {*}$core_outside -max 505 $pixel_out
set_output_delay {*}$core_outside -min 0 $pixel_out

# register port
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $register_in
set_input_delay {*}$reg_outside -min 0 $register_in
set_output_delay {*}$reg_outside -max 2000 $register_out
set_output_delay {*}$reg_outside -min 0 $register_out

# scan, 30% of the period; chain 7 runs on reg_clk and the others on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 337 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 337 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max 1500 [get_ports scan_in[7]]
set_input_delay {*}$reg_outside -min 0 [get_ports scan_in[7]]
set_output_delay {*}$reg_outside -max 1500 [get_ports scan_out[7]]
set_output_delay {*}$reg_outside -min 0 [get_ports scan_out[7]]
set scan_control [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max 337 $scan_control
set_input_delay {*}$core_outside -min 0 $scan_control
set_input_delay {*}$reg_outside -max 1500 -add_delay [get_ports scan_mode]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_mode]

# Left free in the layout flow, scan_en is timed against clk alone, because a reg_clk launch
# into the core's flops would be bounded as a crossing.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_input_delay {*}$reg_outside -max 1500 -add_delay [get_ports scan_en]
  set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
}

# asynchronous crossings
# clk and reg_clk have no phase relation, and their crossings pass only through the two-stage
# synchronizers and the qualified address and data of the register-port bridge, so each
# direction is bounded to one core period
set_max_delay 1122 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# reg_clk to clk, bounded likewise
set_max_delay 1122 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# a crossing has no hold check, because the synchronizer resolves the capture edge
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# reg_clk to clk, likewise
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# reset pins
set reset_pins [get_ports {rst_n reg_rst_n}]
# rst_n and reg_rst_n are asynchronous and reach only the first stages of their synchronizers
# in this mode, so they carry no input delay and are bounded to one core period
set_max_delay 1122 -ignore_clock_latency -from $reset_pins
# an asynchronous reset pin has no hold check
set_false_path -hold -from $reset_pins
