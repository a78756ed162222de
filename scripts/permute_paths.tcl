# usage: PERMUTE_DESIGN=<routed or placed odb> [PERMUTE_SPEF=<spef>] PERMUTE_SDC="<sdc> ..."
#        PERMUTE_CORNER=slow PERMUTE_LIBS="<lib> ..." [PERMUTE_PATTERN=u_permute] [PERMUTE_PATHS=100]
#        [PERMUTE_RECORD=runs/<name>.txt] openroad -exit -no_init -no_splash scripts/permute_paths.tcl
set record {}
set failures {}

proc note {line} {
  set line [string map [list "[pwd]/" ""] $line]
  puts $line
  lappend ::record $line
}

proc finish {} {
  if {[llength $::failures]} {
    foreach failure $::failures {
      note "FAIL permute_paths: $failure"
    }
  } else {
    note "PASS permute_paths"
  }
  if {[info exists ::env(PERMUTE_RECORD)] && $::env(PERMUTE_RECORD) ne ""} {
    set file [open $::env(PERMUTE_RECORD) w]
    puts $file "# written by scripts/permute_paths.tcl"
    puts $file [join $::record \n]
    close $file
  }
  exit [expr {[llength $::failures] > 0}]
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    lappend ::failures "$name is not set"
    finish
  }
  return $::env($name)
}

set design [setting PERMUTE_DESIGN]
set corner [setting PERMUTE_CORNER]
set pattern [expr {[info exists ::env(PERMUTE_PATTERN)] ? $::env(PERMUTE_PATTERN) : "u_permute"}]
set path_count [expr {[info exists ::env(PERMUTE_PATHS)] ? $::env(PERMUTE_PATHS) : 100}]
suppress_message STA 1212
if {![file readable $design]} {
  lappend failures "cannot read $design"
  finish
}
read_db $design
foreach lib [setting PERMUTE_LIBS] {
  read_liberty $lib
}
note "design $design"
note "corner $corner"

# parasitics
if {[info exists ::env(PERMUTE_SPEF)] && $::env(PERMUTE_SPEF) ne ""} {
  read_spef $::env(PERMUTE_SPEF)
  note "parasitics $::env(PERMUTE_SPEF)"
} else {
  source [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]/setRC.tcl
  estimate_parasitics -placement
  note "parasitics estimated from placement, not extracted"
}
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
foreach sdc [setting PERMUTE_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# permute cells by instance path
set block [ord::get_db_block]
set cells [get_cells -quiet -hierarchical *${pattern}*]
if {[llength $cells] == 0} {
  lappend failures "no instance name contains $pattern"
  finish
}
set x_low {}
foreach cell $cells {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  if {$x_low eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
  } else {
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
}
set dbu [$block getDbUnitsPerMicron]
note [format "cells %d matching *%s*, region %.2f %.2f %.2f %.2f um" [llength $cells] $pattern \
        [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] [expr {double($x_high) / $dbu}] \
        [expr {double($y_high) / $dbu}]]

# worst paths into, through and out of the unit, one for each endpoint
# A path that ends on a unit register or clock-gate enable passes none of the unit's pins, and one
# that starts at a unit register leaves from its clock pin, so each needs a query of its own. A
# query frees the paths of the one before, so each path is measured as it is found.
proc measure {path} {
  set points [get_property $path points]
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $time - $previous}]
    }
    set previous $time
  }
  set total [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [list [get_property $path slack] $wire $total [get_full_name [get_property $path startpoint]]]
}
set unit_inputs [get_pins -quiet -of_objects $cells -filter "direction == input"]
set by_endpoint [dict create]
set found [dict create]
foreach {kind query} [list through [list -through $cells] into [list -to $unit_inputs] out [list -from $cells]] {
  set count 0
  foreach path [find_timing_paths {*}$query -path_delay max -group_path_count $path_count \
                  -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set figures [measure $path]
    incr count
    if {![dict exists $by_endpoint $endpoint] || [lindex $figures 0] < [lindex [dict get $by_endpoint $endpoint] 0]} {
      dict set by_endpoint $endpoint $figures
    }
  }
  dict set found $kind $count
}
note "paths found: [dict get $found through] through the unit, [dict get $found into] into it, [dict get $found out] out of it"
set ranked [lsort -real -index 1 [lmap {endpoint figures} $by_endpoint {list $endpoint {*}$figures}]]
set ranked [lrange $ranked 0 [expr {$path_count - 1}]]
if {[llength $ranked] == 0} {
  lappend failures "no timed path into, through or out of the unit"
} else {
  set shares {}
  set worst_slack ""
  foreach entry $ranked {
    lassign $entry endpoint slack wire total startpoint
    if {$total <= 0} continue
    lappend shares [expr {$wire / $total}]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_share [lindex $shares end]
      set worst_endpoint $endpoint
      set worst_startpoint $startpoint
    }
  }
  if {[llength $shares] == 0} {
    lappend failures "no path with a positive data delay"
  } else {
    set mean [expr {[::tcl::mathop::+ {*}$shares] / [llength $shares]}]
    note [format "worst setup slack %.1f ps from %s to %s" $worst_slack $worst_startpoint $worst_endpoint]
    note [format "wire share of delay: mean %.1f%% over %d endpoints, worst path %.1f%%" \
            [expr {100 * $mean}] [llength $shares] [expr {100 * $worst_share}]]
  }
}

# overflow over the region from the stored global-route congestion
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  lappend failures "overflow not measured: the database has no global-route grid"
  finish
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set overflow 0.0
set demand 0.0
set capacity 0.0
set hot 0
set usage_seen 0.0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] == 0} continue
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set left [lindex $grid_x $i]
    set right [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : [[$block getDieArea] xMax]}]
    set inside_x [expr {$right > $x_low && $left < $x_high}]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set used [$grid getUsage $layer $i $j]
      set usage_seen [expr {$usage_seen + $used}]
      if {!$inside_x} continue
      set bottom [lindex $grid_y $j]
      set top [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [[$block getDieArea] yMax]}]
      if {$top <= $y_low || $bottom >= $y_high} continue
      set available [$grid getCapacity $layer $i $j]
      set demand [expr {$demand + $used}]
      set capacity [expr {$capacity + $available}]
      if {$used > $available} {
        set overflow [expr {$overflow + $used - $available}]
        incr hot
      }
    }
  }
}
if {$usage_seen == 0} {
  lappend failures "overflow not measured: no global-route usage in $design"
} else {
  note [format "global-route overflow over the region %.0f tracks in %d layer gcells, demand %.0f of capacity %.0f (%.1f%%)" \
          $overflow $hot $demand $capacity [expr {$capacity > 0 ? 100 * $demand / $capacity : 0}]]
}
finish
