# Shift-mode hold at the fast corner from the hand-off views, read as the sign-off reads it:
# the netlist and SPEF of the views, Liberty copies without the clock gate's condition
# 'when : "(ENA) + (!ENA * SE)"' (with it, OpenSTA passes no clock through a gate whose SE is
# held at 1), and the hand-off shift.sdc with each port budget's reference register replaced by
# the one that the sign-off's shift session chose (its effective constraints at the fast
# corner). doc/integration.rst gives the same steps to the integrator. The worst hold must meet
# the margin.
proc fail {message} {
  puts "FAIL matched_shift_hold: $message"
  exit 1
}

foreach name {ECO_VIEW_DIR ECO_VIEW_LIBS ECO_CHECK_HOLD_PS ECO_SIGNOFF_SDC ECO_MATCHED_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set views $::env(ECO_VIEW_DIR)
set dir $::env(ECO_MATCHED_DIR)
file mkdir $dir
foreach file [list $views/vdp.v $views/vdp.spef $views/shift.sdc $::env(ECO_SIGNOFF_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

proc slurp {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# the reference register of each clock: one pin per clock in each file
proc references {text source} {
  set refs {}
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay} $line]} continue
    if {![regexp -- {-clock\s+\[?(?:get_clocks\s+)?\{?([A-Za-z_]+)\}?\]?} $line -> clock]} {
      fail "no clock in a port budget of $source: $line"
    }
    if {![regexp -- {-reference_pin\s+(\[get_pins\s+(?:\{[^\}]*\}|\S+)\]|\{[^\}]*\}|\S+)} $line -> pin]} continue
    if {[dict exists $refs $clock] && [dict get $refs $clock] ne $pin} {
      fail "$source refers the budgets of $clock to both [dict get $refs $clock] and $pin"
    }
    dict set refs $clock $pin
  }
  foreach clock {clk reg_clk} {
    if {![dict exists $refs $clock]} {
      fail "$source has no reference register for $clock"
    }
  }
  return $refs
}

set handoff [slurp $views/shift.sdc]
set handoff_refs [references $handoff $views/shift.sdc]
set signoff_refs [references [slurp $::env(ECO_SIGNOFF_SDC)] $::env(ECO_SIGNOFF_SDC)]
set map {}
foreach clock {clk reg_clk} {
  puts "matched_shift_hold: $clock budgets from [dict get $signoff_refs $clock] (hand-off [dict get $handoff_refs $clock])"
  lappend map "-reference_pin [dict get $handoff_refs $clock]" "-reference_pin [dict get $signoff_refs $clock]"
}
set matched [string map $map $handoff]
set handle [open $dir/shift_matched.sdc w]
puts -nonewline $handle $matched
close $handle

set condition {when : "(ENA) + (!ENA * SE)";}
set copied 0
foreach lib $::env(ECO_VIEW_LIBS) {
  if {![string match *.gz $lib]} {
    set text [slurp $lib]
    if {[string first $condition $text] >= 0} {
      set lib $dir/[file tail $lib]
      set handle [open $lib w]
      puts -nonewline $handle [string map [list $condition {}] $text]
      close $handle
      incr copied
    }
  }
  read_liberty $lib
}
if {!$copied} {
  fail "no Liberty file holds the clock gate's condition"
}
read_verilog $views/vdp.v
link_design vdp
read_spef $views/vdp.spef
read_sdc $dir/shift_matched.sdc

set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![string is double -strict $slack]} {
  fail "no hold slack"
}
foreach path [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1] {
  puts [format "matched_shift_hold:   %.2f ps %s -> %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$slack < $::env(ECO_CHECK_HOLD_PS)} {
  fail [format "worst shift hold at the fast corner %.2f ps is under %s ps" $slack $::env(ECO_CHECK_HOLD_PS)]
}
puts [format "PASS matched_shift_hold: worst shift hold at the fast corner %.2f ps" $slack]
