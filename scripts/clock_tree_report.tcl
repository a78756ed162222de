# usage: CLOCK_DESIGN=<odb or netlist> [CLOCK_SPEF=<spef>] CLOCK_SDC="<sdc> ..." CLOCK_MODE=func
#        CLOCK_CORNERS="slow fast" CLOCK_LIBS_slow="<lib> ..." CLOCK_LIBS_fast="<lib> ..."
#        CLOCK_PORT_WINDOW_PS=<ps> [CLOCK_SLEW_LIMIT_PS=<ps>] [CLOCK_TOP=vdp] openroad -exit -no_init -no_splash scripts/clock_tree_report.tcl
# The slew limit at every pin of each tree is the SDC's set_max_transition -clock_path, or
# CLOCK_SLEW_LIMIT_PS where that is tighter.
set insertion_limit 350.0
set skew_limit 80.0

proc fail {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# one session for each corner, so that no figure mixes two corners
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed {}
  foreach corner [setting CLOCK_CORNERS] {
    set status [catch {exec env CLOCK_CORNER=$corner [info nameofexecutable] -exit -no_init -no_splash \
                         [info script] 2>@1} output]
    foreach line [split $output \n] {
      if {![regexp {^\[(INFO|WARNING) |^child process exited abnormally} $line]} {
        puts $line
      }
    }
    if {$status || ![regexp -line "^PASS clock_tree corner $corner\$" $output]} {
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    puts "FAIL clock_tree: corners [join $failed {, }]"
    exit 1
  }
  puts "PASS clock_tree: corners [join [setting CLOCK_CORNERS] {, }]"
  exit 0
}

set corner $::env(CLOCK_CORNER)
set design [setting CLOCK_DESIGN]
set mode [setting CLOCK_MODE]
# port registers within this window of the mean: 30 ps in func, 100 ps in shift
set port_window [setting CLOCK_PORT_WINDOW_PS]
if {![string is double -strict $port_window] || $port_window <= 0} {
  fail "CLOCK_PORT_WINDOW_PS is not a positive number: $port_window"
}
# the clock-path transition limit as each SDC sets it; every SDC of the mode must set one
set slew_limit {}
foreach sdc [setting CLOCK_SDC] {
  if {![file readable $sdc]} {
    fail "cannot read $sdc"
  }
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set found [regexp -all -inline -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]} $text]
  if {[llength $found] != 2} {
    fail "$sdc sets no single set_max_transition -clock_path on all clocks"
  }
  set value [lindex $found 1]
  set slew_limit [expr {$slew_limit eq {} ? $value : min($slew_limit, $value)}]
}
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && $::env(CLOCK_SLEW_LIMIT_PS) ne ""} {
  set slew_limit [expr {min($slew_limit, $::env(CLOCK_SLEW_LIMIT_PS))}]
}
set libs [setting CLOCK_LIBS_$corner]
puts "corner $corner mode $mode design $design"
suppress_message STA 1212
suppress_message ORD 2011

# design and views
if {![file readable $design]} {
  fail "cannot read $design"
}
if {[string match *.odb $design]} {
  read_db $design
} else {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  foreach lef [concat [glob $platform/lef/asap7_tech_*.lef] [lsort [glob $platform/lef/asap7sc7p5t_28_*.lef]] \
                 [lsort [glob $platform/lef/fakeram*.lef]]] {
    read_lef $lef
  }
  read_verilog $design
  link_design [expr {[info exists ::env(CLOCK_TOP)] ? $::env(CLOCK_TOP) : "vdp"}]
}
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as in the shift mode: the
# cell's CLK to GCLK arcs carry the condition "(ENA) + (!ENA * SE)", which it does not take as
# true while ENA is unknown. The gate passes the clock whenever SE is 1, so the report reads a
# run-time copy of each library that has the condition, without it, in both modes.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set lib_copies [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_tree_libs.[pid]]
foreach lib $libs {
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  set handle [open $lib rb]
  set text [read $handle]
  close $handle
  if {[string match *.gz $lib]} {
    set text [zlib gunzip $text]
  }
  set text [encoding convertfrom utf-8 $text]
  set stripped [string map [list $gate_condition {}] $text]
  set conditions [expr {([string length $text] - [string length $stripped]) / [string length $gate_condition]}]
  if {$conditions} {
    file mkdir $lib_copies
    set copy [file join $lib_copies [file rootname [file tail $lib]].lib]
    set handle [open $copy w]
    puts -nonewline $handle $stripped
    close $handle
    puts "library [file tail $lib]: $conditions clock-gate arc conditions left out in $copy"
    set lib $copy
  }
  read_liberty $lib
}

# parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "parasitics $::env(CLOCK_SPEF)"
} elseif {[string match *.odb $design]} {
  source [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement, not extracted"
} else {
  fail "a netlist needs CLOCK_SPEF"
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
foreach sdc [setting CLOCK_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]


# a port's pin has no net of its own in this network, so its net is found by name
proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    set net [get_nets -quiet [get_full_name $pin]]
  }
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc memory {cell} {
  return [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
}

proc output_pins {cell} {
  return [get_pins -quiet -of_objects $cell -filter "direction == output"]
}

# port registers: endpoints of input paths and startpoints ahead of outputs
set port_cells {}
foreach path [find_timing_paths -from [all_inputs] -group_path_count 1000000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {[llength $cell]} {
    dict set port_cells [get_full_name $cell] 1
  }
}
proc fanin_registers {pin} {
  set found {}
  set pending [list $pin]
  set seen [dict create]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [pin_net $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {[dict exists $seen $cell_name]} continue
      dict set seen $cell_name 1
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] || [memory $cell]} {
        lappend found $cell_name
      } else {
        lappend pending {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
      }
    }
  }
  return $found
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
  foreach cell [fanin_registers [get_property $path endpoint]] {
    dict set port_cells $cell 1
  }
}

puts "port registers [dict size $port_cells]"
set failures 0
proc miss {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach clock [all_clocks] {
  set name [get_full_name $clock]

  # clock network from the source, through buffers, inverters, gates and muxes
  set drivers [get_property $clock sources]
  set tree_pins $drivers
  set sinks {}
  set kinds [dict create register 0 gate 0 sram 0]
  set cells 0
  set widest 0
  set on_data {}
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set net [pin_net $driver]
      if {$net eq ""} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set widest [expr {max($widest, [llength $loads])}]
      foreach load $loads {
        lappend tree_pins $load
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_clock_gate]} {
          lappend sinks $load
          dict incr kinds gate
          lappend next {*}[output_pins $cell]
        } elseif {[get_property $load is_register_clock] || ([memory $cell] && [get_property $load is_clock])} {
          lappend sinks $load
          dict incr kinds [expr {[memory $cell] ? "sram" : "register"}]
        } elseif {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
          lappend on_data [get_full_name $load]
        } else {
          incr cells
          lappend next {*}[output_pins $cell]
        }
      }
    }
    lappend tree_pins {*}$next
    set drivers $next
  }

  puts "clock $name sinks [llength $sinks] (registers [dict get $kinds register], clock gates [dict get $kinds gate], srams [dict get $kinds sram]), tree cells $cells, widest net $widest loads"
  if {[llength $on_data]} {
    miss "clock $name reaches [llength $on_data] register data pins: [lrange $on_data 0 4]"
  }
  if {[llength $sinks] == 0} {
    miss "clock $name has no sinks"
    continue
  }
  if {$cells == 0 || $widest > 200} {
    miss "clock $name has no tree: [llength $sinks] sinks behind $cells buffers, widest net $widest loads"
    continue
  }

  # insertion delay and skew over every sink
  set arrival [dict create]
  foreach pin $sinks {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      miss "clock $name has no arrival at [get_full_name $pin]"
      continue
    }
    dict set arrival [get_full_name [get_cells -of_objects $pin]] [list $value [get_full_name $pin]]
  }
  if {[dict size $arrival] == 0} continue
  set values [lmap item [dict values $arrival] {lindex $item 0}]
  set low [::tcl::mathfunc::min {*}$values]
  set high [::tcl::mathfunc::max {*}$values]
  set mean [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
  set skew [expr {$high - $low}]
  set first [lindex [lsort -real -index 0 [dict values $arrival]] 0 1]
  set last [lindex [lsort -real -decreasing -index 0 [dict values $arrival]] 0 1]
  puts [format "clock %s insertion min %.1f (%s) max %.1f (%s) mean %.1f ps, skew %.1f ps" \
          $name $low $first $high $last $mean $skew]
  if {$high > $insertion_limit} {
    miss [format "clock %s insertion %.1f ps at %s, over %.0f ps" $name $high $last $insertion_limit]
  }
  if {$skew > $skew_limit} {
    miss [format "clock %s skew %.1f ps, over %.0f ps" $name $skew $skew_limit]
  }

  # port registers against the mean
  set checked 0
  set worst 0.0
  set worst_pin ""
  foreach cell [dict keys $port_cells] {
    if {![dict exists $arrival $cell]} continue
    lassign [dict get $arrival $cell] value pin
    set offset [expr {$value - $mean}]
    incr checked
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
    if {abs($offset) > $port_window} {
      miss [format "clock %s port register %s at %.1f ps, %+.1f ps from the mean" $name $pin $value $offset]
    }
  }
  puts [format "clock %s port registers %d, worst %+.1f ps from the mean (%s)" $name $checked $worst $worst_pin]

  # slew at every pin of the tree
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin [lsort -unique $tree_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      miss "clock $name has no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      miss [format "clock %s slew %.1f ps at %s, over %s ps" $name $slew [get_full_name $pin] $slew_limit]
    }
  }
  puts [format "clock %s slew worst %.1f ps (%s) over %d pins, limit %s ps" $name $worst_slew $worst_slew_pin \
          [llength [lsort -unique $tree_pins]] $slew_limit]
}

if {[llength [all_clocks]] == 0} {
  fail "no clock in the SDC"
}
if {[dict size $port_cells] == 0} {
  miss "no port register found"
}
if {$failures} {
  puts "FAIL clock_tree corner $corner: $failures misses"
  exit 1
}
puts "PASS clock_tree corner $corner"
