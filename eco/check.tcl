# Hold of the routed ECO, before the flavour swaps: worst hold at the fast corner in both
# modes and worst setup at the slow corner in func, from a session of each mode and corner
# on the parasitics extracted in a session of their own. Shift mode reads Liberty copies
# without the clock gate's SE condition, as the sign-off times it.
proc fail {message} {
  puts "FAIL eco_check: $message"
  exit 1
}

foreach name {ECO_CHECK_ODB ECO_CHECK_SPEF ECO_CHECK_RCX ECO_CHECK_LIBS_fast ECO_CHECK_LIBS_slow ECO_CHECK_HOLD_PS ECO_CHECK_COPIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

if {![info exists ::env(ECO_CHECK_RUN)]} {
  set failed {}
  foreach run {extract {func fast min} {shift fast min} {func slow max}} {
    set status [catch {exec env ECO_CHECK_RUN=$run [info nameofexecutable] -exit -no_init -no_splash \
                         [info script] 2>@1} output]
    foreach line [split $output \n] {
      if {[regexp {^(PASS|FAIL|eco_check)} $line]} {
        puts $line
      }
    }
    if {$status || ![regexp -line {^PASS eco_check } $output]} {
      lappend failed [join $run /]
    }
  }
  if {[llength $failed]} {
    puts "FAIL eco_check: [join $failed {, }]"
    exit 1
  }
  puts "PASS eco_check"
  exit 0
}

# extraction never in a session that writes the database, since it drops the router's patches
if {$::env(ECO_CHECK_RUN) eq "extract"} {
  read_db $::env(ECO_CHECK_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_CHECK_RCX)
  write_spef $::env(ECO_CHECK_SPEF)
  puts "PASS eco_check extract"
  exit 0
}

lassign $::env(ECO_CHECK_RUN) mode corner check
set condition {when : "(ENA) + (!ENA * SE)";}
file mkdir $::env(ECO_CHECK_COPIES)
foreach lib $::env(ECO_CHECK_LIBS_$corner) {
  if {$mode eq "shift" && ![string match *.gz $lib]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[string first $condition $text] >= 0} {
      set lib $::env(ECO_CHECK_COPIES)/[file tail $lib]
      set handle [open $lib w]
      puts -nonewline $handle [string map [list $condition {}] $text]
      close $handle
    }
  }
  read_liberty $lib
}
read_db $::env(ECO_CHECK_ODB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
read_spef $::env(ECO_CHECK_SPEF)

set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
if {![string is double -strict $slack]} {
  fail "$mode $corner: no [expr {$check eq "min" ? "hold" : "setup"}] slack"
}
set figure [expr {$check eq "min" ? "hold" : "setup"}]
puts [format "eco_check: %s %s worst %s slack %.2f ps" $mode $corner $figure $slack]
foreach path [find_timing_paths -path_delay $check -group_path_count 3 -endpoint_path_count 1] {
  puts [format "eco_check:   %.2f ps %s -> %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set limit [expr {$check eq "min" ? $::env(ECO_CHECK_HOLD_PS) : 0.0}]
if {$slack < $limit} {
  fail "$mode $corner: worst $figure slack [format %.2f $slack] ps is under $limit ps"
}
puts "PASS eco_check $mode $corner $figure"
