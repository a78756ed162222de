set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
                 typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]

read_db $::env(RESULTS_DIR)/6_final.odb
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner

# The layout flow exports SCAN_EN_FREE, which leaves scan_en untied in func. Every view is
# written under the constraints as signed off, with scan_en held at 0.
unset -nocomplain ::env(SCAN_EN_FREE)

# object lists as SDC queries
proc query_names {names} {
  if {[llength $names] == 1 && [regexp {^[\w.]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names]}"
}

proc port_patterns {ports} {
  set names [lmap port $ports {get_full_name $port}]
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      set pattern "$bus\[*\]"
      if {$pattern in $patterns} continue
      set members 0
      foreach other $names {
        if {[regexp {^(.+)\[\d+\]$} $other -> other_bus] && $other_bus eq $bus} {
          incr members
        }
      }
      if {$members == [llength [get_ports -quiet $pattern]]} {
        lappend patterns $pattern
        continue
      }
    }
    lappend patterns $name
  }
  return $patterns
}

proc same_names {objects all} {
  expr {[lsort [lmap object $objects {get_full_name $object}]] eq
        [lsort [lmap object $all {get_full_name $object}]]}
}

proc sdc_word {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return [expr {[regexp {^[-\w.]+$} $word] ? $word : [list $word]}]
  }
  set groups [dict create]
  foreach item $word {
    if {![sta::is_object $item]} {
      return [expr {[regexp {^[-\w.]+$} $word] ? $word : [list $word]}]
    }
    dict lappend groups [sta::object_type $item] $item
  }
  set queries {}
  dict for {type objects} $groups {
    switch $type {
      Port {
        if {[same_names $objects [all_inputs]]} {
          lappend queries {[all_inputs]}
        } elseif {[same_names $objects [all_outputs]]} {
          lappend queries {[all_outputs]}
        } else {
          lappend queries "\[get_ports [query_names [port_patterns $objects]]\]"
        }
      }
      Clock {
        lappend queries "\[get_clocks [query_names [lmap clock $objects {get_name $clock}]]\]"
      }
      Pin {
        lappend queries "\[get_pins [query_names [lmap pin $objects {get_full_name $pin}]]\]"
      }
      Instance {
        lappend queries "\[get_cells [query_names [lmap cell $objects {get_full_name $cell}]]\]"
      }
      Net {
        lappend queries "\[get_nets [query_names [lmap net $objects {get_full_name $net}]]\]"
      }
      LibertyCell {
        # by cell name alone, so that the query holds at every corner's library
        lappend queries "\[get_lib_cells [query_names [lmap cell $objects {string cat */ [$cell name]}]]\]"
      }
      default {
        error "no SDC query for a $type object"
      }
    }
  }
  if {[llength $queries] == 1} {
    return [lindex $queries 0]
  }
  return "\[list [join $queries]\]"
}

proc capture_call {call operation} {
  if {$::captured_call eq ""} {
    set ::captured_call $call
  }
}

# A reference pin is left as a mark, to be replaced once every corner has measured its registers.
proc sdc_call {call} {
  set words {}
  set option ""
  foreach word $call {
    if {$option eq "-clock"} {
      set clock [expr {[sta::is_object $word] ? [get_name $word] : $word}]
    }
    if {$option eq "-reference_pin"} {
      dict set ::references $clock [get_full_name $word]
      lappend words "<reference $clock>"
    } else {
      lappend words [sdc_word $word]
    }
    set option $word
  }
  return [join $words]
}

# Each command of the mode's SDC runs at the global level as read_sdc would run it, and is
# written with its arguments as the timer received them, so the clock arrival helper's
# reference pins become plain pin queries. Conditions are taken as the session finds them.
proc resolve_constraints {text} {
  upvar #0 handoff_lines lines
  set command ""
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$command eq "" && [string index $trimmed 0] eq "#"} {
      lappend lines $trimmed
      continue
    }
    append command $line \n
    if {![info complete $command]} continue
    set trimmed [string trim $command]
    set command ""
    if {$trimmed eq ""} {
      if {[lindex $lines end] ne ""} {
        lappend lines ""
      }
      continue
    }
    set name [lindex [regexp -inline {^\S+} $trimmed] 0]
    switch -- $name {
      source {
        if {[lindex $trimmed 1] ne "/opt/signoff/sdc.tcl"} {
          error "$trimmed: only the sign-off's clock arrival helper may be sourced"
        }
        uplevel #0 $trimmed
        lappend lines "# port budgets" \
          "# Every budget counts from the mean clock arrival at the registers. Each delay refers to the" \
          "# clock pin of the register nearest that mean at every corner, which lies at most" \
          "# <offsets> from it."
      }
      set {
        uplevel #0 $trimmed
      }
      if {
        if {[llength $trimmed] != 3} {
          error "$trimmed: only if without else can be resolved"
        }
        if {[uplevel #0 [list expr [lindex $trimmed 1]]]} {
          resolve_constraints [string trim [lindex $trimmed 2]]
        }
      }
      default {
        set origin [uplevel #0 [list namespace origin $name]]
        set ::captured_call ""
        trace add execution $origin enter capture_call
        set failed [catch {uplevel #0 $trimmed} message options]
        trace remove execution $origin enter capture_call
        if {$failed} {
          return -options $options $message
        }
        lappend lines [sdc_call $::captured_call]
      }
    }
  }
}

proc sdc_lines {text pattern} {
  regexp -all -inline -line $pattern $text
}

if {[info exists ::env(VIEW_MODE)]} {
  # hand-off constraints of one mode, read as the sign-off reads them
  set mode $::env(VIEW_MODE)
  set ::env(SIGNOFF_MODE) $mode
  set source [open $::env(VIEW_SDC)]
  set original [read $source]
  close $source
  set references {}
  set handoff_lines [list "# generated by flow/views.tcl from constraints/[file tail $::env(VIEW_SDC)]\
                          on the layout of run $::env(FLOW_VARIANT)"]
  resolve_constraints $original
  file mkdir $views/flow

  # the original as the timer holds it, for the check of the hand-off
  write_sdc -no_timestamp $views/flow/${mode}_$corner.sdc
  set figures [open $views/flow/${mode}_$corner.slack w]
  puts $figures [format "setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
  close $figures
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2

  # The helper picks the register nearest the mean in each corner's session, and the corners
  # pick different registers. The hand-off takes the register whose largest distance from the
  # mean over all corners is least, which is the helper's own rule for a session of several
  # corners.
  set arrivals [open $views/flow/${mode}_$corner.arrival w]
  foreach clock [dict keys $references] {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [lindex [dict values $means] 0]
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $rising $name]} {
        set offset [expr {abs([lindex [dict values [dict get $rising $name]] 0] - $mean) * 1e12}]
        puts $arrivals [list $name [get_full_name $pin] $offset]
      }
    }
  }
  close $arrivals
  if {$corner ne [lindex $::env(VIEW_CORNERS) end]} {
    exit
  }

  set offsets {}
  foreach each $::env(VIEW_CORNERS) {
    set file [open $views/flow/${mode}_$each.arrival]
    foreach line [split [string trim [read $file]] \n] {
      lassign $line clock pin offset
      dict lappend offsets [list $clock $pin] $offset
    }
    close $file
  }
  set ranked {}
  dict for {key values} $offsets {
    if {[llength $values] == [llength $::env(VIEW_CORNERS)]} {
      dict lappend ranked [lindex $key 0] [list [lindex $key 1] [tcl::mathfunc::max {*}$values]]
    }
  }
  set marks {}
  set distances {}
  dict for {clock pins} $ranked {
    lassign [lindex [lsort -real -index 1 [lsort -index 0 $pins]] 0] pin offset
    lappend marks "<reference $clock>" "\[get_pins {$pin}\]"
    lappend distances [format "%.2f ps (%s)" $offset $clock]
  }
  lappend marks <offsets> [join $distances { and }]
  set handoff [string map $marks [string trimright [join $handoff_lines \n]]]\n

  # The written file must stand alone and keep every comment and exception of the original.
  foreach pattern {/opt/signoff {^\s*source\M} {^\s*set\s} {^\s*if\M} {\{\*\}} at_mean_arrival {<reference }} {
    if {[regexp -line $pattern $handoff]} {
      error "hand-off $mode constraints still hold '$pattern'"
    }
  }
  set written_comments [sdc_lines $handoff {^#.*$}]
  set position 0
  foreach comment [lmap line [sdc_lines $original {^\s*#.*$}] {string trim $line}] {
    set found [lsearch -exact -start $position $written_comments $comment]
    if {$found < 0} {
      error "hand-off $mode constraints lost the comment '$comment'"
    }
    set position [expr {$found + 1}]
  }
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
                   set_disable_timing set_clock_groups create_clock create_generated_clock} {
    set expected [llength [sdc_lines $original "^\\s*$command\\M"]]
    set written [llength [sdc_lines $handoff "^$command\\M"]]
    if {$written != $expected} {
      error "hand-off $mode constraints hold $written $command where the original has $expected"
    }
  }
  set file [open $views/$mode.sdc w]
  puts -nonewline $file $handoff
  close $file
} else {
  # The timing model is written from the constraints without set_driving_cell, because
  # write_timing_model counts a port's driver into every arc.
  set ::env(SIGNOFF_MODE) func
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
}
