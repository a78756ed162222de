source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]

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

lassign [worst_slacks "routed"] setup hold
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set swapped 0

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
