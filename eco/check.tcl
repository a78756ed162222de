# Timing of the routed ECO inside its stage, before the flavour swaps, read against the start
# database in the same reading: worst hold at the fast corner in both modes, which fails the
# stage, and worst setup at the slow corner in func, which is reported for the swap stage. Each
# design is extracted in a session of its own, and each mode and corner is a session of its own.
# Shift mode reads Liberty copies without the clock gate's SE condition, as the sign-off times it.
#
# The port budgets hang on a reference register that the constraints choose in each session.
# A single-corner session chooses another one than the sign-off, whose sessions hold several
# corners, so an absolute figure here differs from the sign-off's on the port paths (release 1.0
# reads 9.38 ps of hold here on scan_in[0] where the sign-off reads 11.31 ps). The start
# database is therefore read first, its reference registers are then given to the ECO's session,
# and the check fails when a hold endpoint of the ECO is under the limit and worse than in the
# start database by more than ECO_CHECK_TOLERANCE_PS, or under the limit where the start database
# was not. The sign-off reads the absolute figures afterwards.
proc fail {message} {
  puts "FAIL eco_check: $message"
  exit 1
}

foreach name {ECO_CHECK_ODB ECO_CHECK_BASE_ODB ECO_CHECK_DIR ECO_CHECK_RCX ECO_CHECK_LIBS_fast ECO_CHECK_LIBS_slow
              ECO_CHECK_HOLD_PS ECO_CHECK_TOLERANCE_PS ECO_CHECK_NEW_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set dir $::env(ECO_CHECK_DIR)
set runs {{func fast min} {shift fast min} {func slow max}}

proc limit {check} {
  expr {$check eq "min" ? double($::env(ECO_CHECK_HOLD_PS)) : 0.0}
}

proc figure {check} {
  expr {$check eq "min" ? "hold" : "setup"}
}

# endpoint slacks of a session's list: endpoint -> slack
proc read_slacks {file} {
  set slacks {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      fail "unparsed line in $file: $line"
    }
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  close $handle
  return $slacks
}

proc session {args} {
  set status [catch {exec env {*}$args [info nameofexecutable] -exit -no_init -no_splash \
                       [info script] 2>@1} output]
  foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL|eco_check)} $line]} {
      puts $line
    }
  }
  if {$status || ![regexp -line {^PASS eco_check } $output]} {
    fail "session [join $args { }] did not pass"
  }
}

if {![info exists ::env(ECO_CHECK_RUN)]} {
  file delete -force $dir
  file mkdir $dir
  foreach design {base eco} {
    session ECO_CHECK_RUN=extract ECO_CHECK_DESIGN=$design
  }
  set failed {}
  foreach run $runs {
    lassign $run mode corner check
    set tag [join $run _]
    session ECO_CHECK_RUN=$run ECO_CHECK_DESIGN=base
    session ECO_CHECK_RUN=$run ECO_CHECK_DESIGN=eco ECO_CHECK_REFS=$dir/base_$tag.refs
    set base [read_slacks $dir/base_$tag.slacks]
    set eco [read_slacks $dir/eco_$tag.slacks]
    set limit [limit $check]
    set threshold [expr {$limit + 1.0}]
    set worse 0
    dict for {endpoint slack} $eco {
      if {$slack >= $limit} continue
      set before [expr {[dict exists $base $endpoint] ? [dict get $base $endpoint] : $threshold}]
      if {$slack < $before - $::env(ECO_CHECK_TOLERANCE_PS)} {
        puts [format "eco_check: %s %s %s: %s at %.2f ps, %.2f ps in the start database" \
                $mode $corner [figure $check] $endpoint $slack $before]
        incr worse
      }
    }
    # Hold is judged here, since no later stage adds hold. Setup is reported only: the flavour
    # swap stage that follows repairs it, and the sign-off judges it after that stage.
    if {$worse && $check eq "min"} {
      lappend failed "$mode/$corner/[figure $check] ($worse endpoints under $limit ps and worse than before)"
    } elseif {$worse} {
      puts "eco_check: $mode $corner [figure $check]: $worse endpoints under $limit ps and worse than before, left to the flavour swap stage"
    }
  }
  if {[llength $failed]} {
    puts "FAIL eco_check: [join $failed {, }]"
    exit 1
  }
  puts "PASS eco_check"
  exit 0
}

set design $::env(ECO_CHECK_DESIGN)
set odb $::env([expr {$design eq "base" ? "ECO_CHECK_BASE_ODB" : "ECO_CHECK_ODB"}])
set spef $dir/$design.spef

# extraction never in a session that writes the database, since it drops the router's patches
if {$::env(ECO_CHECK_RUN) eq "extract"} {
  read_db $odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_CHECK_RCX)
  write_spef $spef
  puts "PASS eco_check extract $design"
  exit 0
}

lassign $::env(ECO_CHECK_RUN) mode corner check
set tag [join $::env(ECO_CHECK_RUN) _]
set condition {when : "(ENA) + (!ENA * SE)";}
file mkdir $dir/libs
foreach lib $::env(ECO_CHECK_LIBS_$corner) {
  if {$mode eq "shift" && ![string match *.gz $lib]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[string first $condition $text] >= 0} {
      set lib $dir/libs/[file tail $lib]
      set handle [open $lib w]
      puts -nonewline $handle [string map [list $condition {}] $text]
      close $handle
    }
  }
  read_liberty $lib
}
read_db $odb
set ::clock_tree_built 1

# the constraints as written, or with the start database's reference registers in place of the
# session's own choice
set sdc [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]
set given {}
if {[info exists ::env(ECO_CHECK_REFS)]} {
  set handle [open $::env(ECO_CHECK_REFS)]
  set given [read $handle]
  close $handle
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach clock {clk reg_clk} {
    if {![dict exists $given $clock]} {
      fail "no reference register of $clock in $::env(ECO_CHECK_REFS)"
    }
    set call "\[at_mean_arrival $clock\]"
    if {[string first $call $text] < 0} {
      fail "$sdc has no $call"
    }
    # the name as a pattern, with its brackets escaped
    set pattern [string map {\[ \\[ \] \\]} [dict get $given $clock]]
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] $text]
  }
  set sdc $dir/${design}_$tag.sdc
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
}
read_sdc $sdc
read_spef $spef

# the reference registers that this session's constraints use
set refs {}
foreach clock {clk reg_clk} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] == 1} {
    dict set refs $clock [lindex [split [lindex $chosen 0] ,] 1]
  } elseif {[dict exists $given $clock]} {
    dict set refs $clock [dict get $given $clock]
  } else {
    fail "$design $mode $corner: [llength $chosen] reference registers of $clock"
  }
}
set handle [open $dir/${design}_$tag.refs w]
puts $handle $refs
close $handle
puts "eco_check: $design $mode $corner references $refs"

set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
if {![string is double -strict $slack]} {
  fail "$design $mode $corner: no [figure $check] slack"
}
puts [format "eco_check: %s %s %s worst %s slack %.2f ps" $design $mode $corner [figure $check] $slack]

# every endpoint within a picosecond of the limit or under it
set limit [limit $check]
set handle [open $dir/${design}_$tag.slacks w]
foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max [expr {$limit + 1.0}]] {
  puts $handle [list [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]]
}
close $handle
foreach path [find_timing_paths -path_delay $check -group_path_count 3 -endpoint_path_count 1] {
  puts [format "eco_check:   %.2f ps %s -> %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the worst paths through the new cells
if {$design eq "eco"} {
  set handle [open $::env(ECO_CHECK_NEW_CELLS)]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set pins {}
  foreach name $names {
    # the database's name, or a plain one whose brackets are then escaped
    set inst [get_cells -quiet [string map {\\[ \\[ \\] \\] \[ \\[ \] \\]} $name]]
    if {![llength $inst]} {
      fail "new cell $name is not in the database"
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      lappend pins $pin
    }
  }
  set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 5 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "$mode $corner: no timed path through the new cells"
  }
  foreach path $paths {
    puts [format "eco_check:   new logic %.2f ps %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  sta::redirect_file_begin $dir/new_logic_$tag.rpt
  report_checks -path_delay $check -through $pins -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 2
  sta::redirect_file_end
}
puts "PASS eco_check $design $mode $corner [figure $check]"
