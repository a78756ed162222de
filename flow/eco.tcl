source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(ECO_STEP) ne "shift"} {
  load_design 5_2_route_drt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
} else {
  # shift mode, after the functional swaps
  # The reset pins are test inputs in this mode and keep their hold checks, which the flow's
  # functional constraints remove. OpenSTA passes no clock through a clock gate whose SE is
  # held at 1 while its arcs carry the condition below, so the libraries are read from run-time
  # copies without it, and the gated flops keep their clocks.
  set condition {when : "(ENA) + (!ENA * SE)";}
  set copies $::env(OBJECTS_DIR)/eco_libs
  file mkdir $copies
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if {![string match *.gz $lib]} {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        if {[string first $condition $text] >= 0} {
          set lib $copies/[file tail $lib]
          set handle [open $lib w]
          puts -nonewline $handle [string map [list $condition {}] $text]
          close $handle
        }
      }
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(RESULTS_DIR)/5_2_route.odb
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set db [ord::get_db]
set block [ord::get_db_block]

# extracted parasitics, read once for each corner
# Extraction drops the router's patch wires from the database, so it runs in a session of its
# own and the swaps are made on the routed database as written by the router.
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc worst_slacks {when} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 930 "$when: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
  return [list $setup $hold]
}

# flavour swaps
# The ECO changes only the threshold flavour of cells on failing paths. The flavours share
# one footprint and one set of pin shapes, so the routed wires stand as they are and the
# layout needs no new routing, only a new GDS.
proc swap_flavour {inst order} {
  set name [[$inst getMaster] getName]
  foreach {from to} $order {
    if {[string match *$from $name]} {
      set master [$::db findMaster "[string range $name 0 end-[string length $from]]$to"]
      if {$master eq "NULL"} {
        return 0
      }
      $inst swapMaster $master
      return 1
    }
  }
  return 0
}

# cells of a path's data part, without the clock tree, optionally without the capturing cell
proc path_cells {path {capture 1}} {
  set cells [dict create]
  set points [get_property $path points]
  if {!$capture} {
    set points [lrange $points 0 end-1]
  }
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {!$clock_cell} {
      dict set cells $inst $cell
    }
  }
  return $cells
}

set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

# shift: one flavour slower on the cells of short paths from the test and reset inputs
if {$::env(ECO_STEP) eq "shift"} {
  lassign [worst_slacks "shift"] setup hold
  set swapped 0
  for {set pass 1} {$pass <= 4 && $hold < $::env(ECO_HOLD_MARGIN)} {incr pass} {
    set candidates [dict create]
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                    -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
      set candidates [dict merge $candidates [path_cells $path 0]]
    }
    set chosen {}
    dict for {inst cell} $candidates {
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[::tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]] > $::env(ECO_HOLD_SETUP_RESERVE)} {
        lappend chosen $inst
      }
    }
    set count 0
    foreach inst [lsort -unique $chosen] {
      incr count [swap_flavour $inst $slower]
    }
    incr swapped $count
    lassign [worst_slacks "shift hold pass $pass, $count cells slower"] setup hold
    if {$count == 0} break
  }
  utl::info FLW 933 "$swapped flavour swaps for shift-mode hold"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

lassign [worst_slacks "routed"] setup hold
set swapped 0

# late port registers behind the tree hook's delay buffers
# A delay buffer ahead of an early clock gate makes the gate's flops late by the same amount:
# in run r11 the pixel output flops behind them came out 39 ps after the clk mean at the slow
# corner. Such a buffer, and then the gates that it drives, take a faster flavour until its
# sinks lie within ECO_CLOCK_LATE_PS of the mean.
proc clock_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [lsort -unique [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */CLK]]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6
        && [get_full_name [lindex [get_property $pin clocks] 0]] eq $clock} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
proc latest_sink {net} {
  set latest {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set below [latest_sink [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } else {
      set below [get_property $pin arrival_max_rise]
    }
    if {[string is double -strict $below] && ($latest eq {} || $below > $latest)} {
      set latest $below
    }
  }
  return $latest
}
set clock_swaps 0
foreach buffer [get_cells -quiet clkdelay*] {
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set gates {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gates [sta::sta_to_db_inst $cell]
    }
  }
  set clock [get_full_name [lindex [get_property [get_pins -of_objects $buffer -filter "direction == input"] clocks] 0]]
  foreach step [list [list [sta::sta_to_db_inst $buffer]] $gates] {
    if {[latest_sink $net] <= [clock_mean $clock] + $::env(ECO_CLOCK_LATE_PS)} break
    foreach inst $step {
      incr clock_swaps [swap_flavour $inst $faster]
    }
  }
}
utl::info FLW 932 "$clock_swaps clock cells faster behind the delay buffers"

# late clock gates
# A clock gate's own delay puts its flops after the other sinks of its leaf, so the latest
# sinks of the skew cap and the port window are gated flops. A gate whose flops lie more than
# ECO_CLOCK_LATE_PS after its clock's mean takes a faster flavour.
set gate_swaps 0
set means [dict create]
foreach clock [all_clocks] {
  dict set means [get_name $clock] [clock_mean [get_name $clock]]
}
foreach cell [get_cells -quiet -hierarchical *] {
  if {![string match ICG* [get_property $cell ref_name]]} continue
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
  if {$clock eq ""} continue
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set latest [latest_sink $net]
  if {$latest ne {} && $latest > [dict get $means $clock] + $::env(ECO_CLOCK_LATE_PS)} {
    incr gate_swaps [swap_flavour [sta::sta_to_db_inst $cell] $faster]
  }
}
utl::info FLW 934 "$gate_swaps clock gates faster for their late flops"
incr clock_swaps $gate_swaps
lassign [worst_slacks "clock swaps"] setup hold
incr swapped $clock_swaps

# setup: one flavour faster along every path under the margin
# A swap frees the paths that the timer has found, so each pass reads all its paths first.
for {set pass 1} {$pass <= 8 && $setup < $::env(ECO_SETUP_MARGIN)} {incr pass} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set candidates [dict merge $candidates [path_cells $path]]
  }
  set count 0
  foreach inst [dict keys $candidates] {
    incr count [swap_flavour $inst $faster]
  }
  incr swapped $count
  lassign [worst_slacks "setup pass $pass, $count cells faster"] setup hold
  if {$count == 0} break
}

# hold: one flavour slower on the cells of short paths whose setup slack allows it
# The launching flop counts too, because a scan path from one flop's output to the next one's
# scan input has no other cell. Every setup slack is read before the pass swaps anything.
for {set pass 1} {$pass <= 12 && $hold < $::env(ECO_HOLD_MARGIN)} {incr pass} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
                  -group_path_count 5000 -endpoint_path_count 1] {
    set candidates [dict merge $candidates [path_cells $path 0]]
  }
  set chosen {}
  dict for {inst cell} $candidates {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set setup_slack [::tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
    if {$setup_slack > $::env(ECO_HOLD_SETUP_RESERVE)} {
      lappend chosen $inst
    }
  }
  set count 0
  set undo {}
  foreach inst $chosen {
    set master [$inst getMaster]
    if {[swap_flavour $inst $slower]} {
      lappend undo $inst $master
      incr count
    }
  }
  lassign [worst_slacks "hold pass $pass, $count cells slower"] setup hold
  # a pass that costs the setup margin is taken back, and the swaps stop there
  if {$setup < $::env(ECO_SETUP_MARGIN)} {
    foreach {inst master} $undo {
      $inst swapMaster $master
    }
    lassign [worst_slacks "hold pass $pass taken back"] setup hold
    break
  }
  incr swapped $count
  if {$count == 0} break
}

utl::info FLW 931 "$swapped flavour swaps on the routed database"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
