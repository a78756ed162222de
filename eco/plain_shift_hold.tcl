# Shift-mode hold at the fast corner as an integrator first reads the hand-off views: the
# netlist, SPEF and shift.sdc in OpenSTA with the kit's own Liberty. OpenSTA then passes no
# clock through a clock gate whose SE is held at 1, so the gated registers go unchecked and the
# input ports are timed against the ungated ones. The worst hold must still meet the margin.
proc fail {message} {
  puts "FAIL plain_shift_hold: $message"
  exit 1
}

foreach name {ECO_VIEW_DIR ECO_VIEW_LIBS ECO_CHECK_HOLD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set views $::env(ECO_VIEW_DIR)
foreach file {vdp.v vdp.spef shift.sdc} {
  if {![file readable $views/$file]} {
    fail "cannot read $views/$file"
  }
}

foreach lib $::env(ECO_VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $views/vdp.v
link_design vdp
read_spef $views/vdp.spef
read_sdc $views/shift.sdc

set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![string is double -strict $slack]} {
  fail "no hold slack"
}
foreach path [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1] {
  puts [format "plain_shift_hold:   %.2f ps %s -> %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$slack < $::env(ECO_CHECK_HOLD_PS)} {
  fail [format "worst shift hold at the fast corner %.2f ps is under %s ps" $slack $::env(ECO_CHECK_HOLD_PS)]
}
puts [format "PASS plain_shift_hold: worst shift hold at the fast corner %.2f ps" $slack]
