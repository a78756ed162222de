# Shift-mode hold of the input ports, read as OpenSTA reads the hand-off views with the kit's
# Liberty. With scan_en held at 1 the kit's clock gate loses its CLK to GCLK arc there, so that
# reading clocks only the ungated registers, counts the port budgets from their mean, and gives
# the reset and fill inputs up to 15 ps less hold than the sign-off. A delay cell at the loads of
# each such input, placed after the tree, keeps that reading above the margin.
read_db $::env(RESULTS_DIR)/4_cts.odb
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) fast
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(FLOW_DIR)/../constraints/shift.sdc
estimate_parasitics -placement

# the reading must be the kit's
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  set arrival [get_property [get_pins -of_objects $gate -filter "direction == output"] arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    error "shift_hold: [get_full_name $gate] passes a rising clock edge, so the session does not read the kit's Liberty"
  }
  break
}

# Placement parasitics read the input paths within a few ps of the extracted layout, so the
# target keeps 8 ps over the 10 ps margin.
set target 18
set ladder {HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set dbu [[ord::get_db_block] getDefUnits]

proc input_hold {pins} {
  set worst {}
  foreach pin $pins {
    set path [lindex [find_timing_paths -from [all_inputs -no_clocks] -to $pin -path_delay min] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      set worst [expr {$worst eq {} ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

# failing loads by net
set loads [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $target \
                -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
}

# one delay cell at the loads of each net, the fastest of the ladder that reaches the target
set added 0
dict for {net pins} $loads {
  set before [input_hold $pins]
  set site [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation]
  set location [lmap coordinate $site {expr {double($coordinate) / $dbu}}]
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $ladder 0]] 0] \
                -net [get_nets $net] -load_pins $pins -location $location -buffer_name shift_hold]
  set inst [sta::sta_to_db_inst $buffer]
  foreach master $ladder {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set after [input_hold $pins]
    if {$after >= $target} break
  }
  incr added
  puts [format "shift_hold: %s %s at the loads of %s, hold %.2f to %.2f ps" \
          [$inst getName] $master $net $before $after]
}

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "shift_hold: %d cells added, worst input hold %.2f ps" $added \
        [get_property [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                                  -sort_by_slack] 0] slack]]
write_db $::env(RESULTS_DIR)/4_cts_shift_hold.odb
