source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics, read once for each corner
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slacks {when} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 930 "$when: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
  report_tns -digits 1
  return [list $setup $hold]
}

extract_corners $::env(RESULTS_DIR)/5_2_route_eco.spef
lassign [report_slacks "routed"] setup hold

if {$setup >= 0 && $hold >= 0} {
  utl::info FLW 931 "no timing violation after routing, so the routed database is kept unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# net signatures
# A net is rerouted when any pin on it is added, removed, resized or moved.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]
global_route -start_incremental

# repair on the extracted parasitics
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
source $::env(FLOW_DIR)/fence_members.tcl
detailed_placement
check_placement -verbose

set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 932 "$rerouted nets changed in the repair and are routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
global_connect
if {![design_is_routed]} {
  error "Design has unrouted nets after the timing ECO."
}

extract_corners $::env(RESULTS_DIR)/5_2_route_eco.spef
report_slacks "after the timing ECO"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
