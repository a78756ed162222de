source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

# the mode as sign-off reads it, with scan_en held, and the port budgets on the tree once built
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built [expr {[string index $::env(REPORT_STAGE) 0] >= 4}]
read_sdc [file dirname $::env(FLOW_DIR)]/constraints/$::env(REPORT_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  source $::env(FLOW_DIR)/cts_pre.tcl
}
estimate_parasitics -placement
set out $::env(REPORT_DIR)
file mkdir $out

# worst and total negative slack by path group at each corner
set summary [open $out/slack.csv w]
puts $summary "corner,group,check,wns_ps,tns_ps,violations"
foreach corner {slow fast} {
  foreach check {max min} {
    foreach group {clk reg_clk {path delay}} {
      set ends [find_timing_paths -path_group [list $group] -corner $corner -path_delay $check \
        -group_path_count 100000 -endpoint_path_count 1]
      if {![llength $ends]} continue
      set worst [get_property [lindex $ends 0] slack]
      set total 0.0
      set count 0
      foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr count
        }
      }
      puts $summary [format "%s,%s,%s,%.1f,%.1f,%d" $corner $group [expr {$check eq "max" ? "setup" : "hold"}] $worst $total $count]
    }
  }
}
close $summary

# the worst setup paths on the core clock, one an endpoint
utl::redirectFileBegin $out/clk_paths.json
report_checks -path_group clk -corner slow -path_delay max -group_path_count 300 -endpoint_path_count 1 \
  -format json -fields {capacitance slew fanout}
utl::redirectFileEnd
utl::redirectFileBegin $out/clk_paths.txt
report_checks -path_group clk -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -format full_clock_expanded
utl::redirectFileEnd

report_design_area
