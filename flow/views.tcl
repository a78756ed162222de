set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
                 typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]

read_db $::env(RESULTS_DIR)/6_final.odb
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_spef $::env(RESULTS_DIR)/6_final.spef

# The timing model is written from the constraints without set_driving_cell, because
# write_timing_model counts a port's driver into every arc.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set source [open $::env(FLOW_SDC_FILE)]
set constraints [open $views/func_$corner.model.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $views/func_$corner.model.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vdp_$corner $views/vdp_$corner.lib

# corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/vdp.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/vdp.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/vdp.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/vdp.gds
}
