# the trunk runs on M5 and above, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# flops. Their clock pins leave the net here and join the register tree after it is built.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [get_full_name $source]
  }
}
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $clock_nets} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 910 "[llength $::sram_clock_pins] SRAM clock pins leave the tree"

# clock gate split
# Each clock gate is cloned so that one copy drives a small, compact group of flops directly,
# with no buffer below it. A gate's own clock pin is a sink of the tree, so the delay from it
# to its flops counts in full against the skew cap.
set gate_sinks $::env(CLOCK_GATE_SINKS)
set gate_span [expr {$::env(CLOCK_GATE_SPAN_UM) * $dbu}]
set permute_group [$block findGroup permute]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]

proc sink_groups {sinks limit span} {
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set width [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs]}]
  set height [expr {[::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 $half-1] $limit $span] \
            [sink_groups [lrange $sorted $half end] $limit $span]]
}

# Clock gates on port paths get smaller groups, because sign-off holds both the gate and its
# flops within a narrow window around the mean arrival, and the gate's delay spans that window.
set port_inputs [all_inputs -no_clocks]
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  set port_inputs [lsearch -all -inline -not -exact $port_inputs [get_ports scan_en]]
}
set port_gates [dict create]
foreach path [find_timing_paths -from $port_inputs -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  if {[string match ICG* [get_property $cell ref_name]]} {
    dict set port_gates [[sta::sta_to_db_inst $cell] getName] 1
  }
}

set clones 0
set split 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  $gate swapMaster $gate_master
  set output [$gate findITerm GCLK]
  set gated [$output getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] == 0} continue
  set limit [expr {[dict exists $port_gates [$gate getName]] ? $::env(CLOCK_PORT_GATE_SINKS) : $gate_sinks}]
  set groups [sink_groups $sinks $limit $gate_span]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set net $gated
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      if {$permute_group ne "NULL" && [$gate getGroup] eq $permute_group} {
        $permute_group addInst $copy
      }
      incr clones
    }
    set xs [lmap s $group {lindex $s 1}]
    set ys [lmap s $group {lindex $s 2}]
    set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  if {$index > 1} {
    incr split
  }
}
utl::info FLW 911 "$split clock gates split into $clones more copies of at most $gate_sinks flops, [dict size $port_gates] on port paths"
global_connect
