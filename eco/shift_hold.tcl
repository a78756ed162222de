# shift-mode hold of the input ports at the fast corner, read with the kit's Liberty
# The kit's clock gate loses its rising CLK to GCLK arc in OpenSTA while scan_en is held at 1,
# so this reading leaves every gated flop unclocked and names a reference register earlier than
# the sign-off's. Its input paths to ungated flops then read about 14 ps less hold than the
# sign-off's. The session must read the kit's Liberty, not the sign-off's copies without that
# condition, or it finds none of these paths.
set corner fast
set target 12.5
set ladder {HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the reading
report_worst_slack -min -digits 2
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  set arrival [get_property [get_pins -of_objects $gate -filter "direction == output"] arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    error "shift_hold: [get_full_name $gate] passes a rising clock edge, so the session does not read the kit's Liberty"
  }
  break
}

proc input_hold {pins corner} {
  set worst {}
  foreach pin $pins {
    set path [lindex [find_timing_paths -from [all_inputs -no_clocks] -to $pin -path_delay min \
                        -corner $corner] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      set worst [expr {$worst eq {} ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

# one delay cell at the failing loads of each net, the fastest of the ladder that reaches the target
# Until the changed nets are routed and extracted, the old net keeps its parasitics without the
# moved load and the new net has no wire, so both drivers read a few ps fast. The cells are chosen
# on that reading, which errs towards more delay, and the other loads of a changed net can read
# below the target here. The hold check after extraction is the one that counts.
set loads [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner \
                -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
}

set added {}
set changed {}
dict for {net pins} $loads {
  set before [input_hold $pins $corner]
  set site [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation]
  set location [lmap coordinate $site {expr {double($coordinate) / $dbu}}]
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $ladder 0]] 0] \
                -net [get_nets $net] -load_pins $pins -location $location -buffer_name shift_hold]
  set inst [sta::sta_to_db_inst $buffer]
  foreach master $ladder {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set after [input_hold $pins $corner]
    if {$after >= $target} break
  }
  lappend added [list [$inst getName] $master [lmap pin $pins {get_full_name $pin}]]
  lappend changed $net [[[$inst findITerm Y] getNet] getName]
  puts [format "shift_hold: %s %s at the loads of %s, hold %.2f to %.2f ps" \
          [$inst getName] $master $net $before $after]
}

set handle [open $::env(SHIFT_HOLD_LIST) w]
foreach cell $added {
  puts $handle "instance [lindex $cell 0] [lindex $cell 1] [lindex $cell 2]"
}
foreach net [lsort -unique $changed] {
  puts $handle "net $net"
}
close $handle
puts [format "shift_hold: %d cells added, worst input hold at the %s corner %.2f ps" [llength $added] $corner \
        [get_property [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                                  -corner $corner -sort_by_slack] 0] slack]]
