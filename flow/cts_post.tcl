set block [ord::get_db_block]

# leaf nets of the register tree, below the source net and above no clock gate
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# root buffers beside the clock pins
# The tree builder puts the root buffer amid the sinks, so the port's own weak driver would
# charge the long wire to it. The root buffer moves beside the pin and drives that wire itself.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set root_buffers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
    foreach load [[$bterm getNet] getITerms] {
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        [$load getInst] setLocation $x $y
        utl::info FLW 915 "root buffer [[$load getInst] getName] moves beside pin [$bterm getName]"
        lappend root_buffers [$load getInst]
      }
    }
  }
}

# root wire split
# A root buffer beside the pin drives a wire of up to 100 um to the first branch point, which
# slowed the first-level buffers' input edges to 75 ps at the typical corner. A second buffer
# halfway along the wire drives the rest of it.
set split_master [[ord::get_db] findMaster $::env(ROOT_SPLIT_CELL)]
set index 0
foreach root $root_buffers {
  set root_net [[$root findITerm Y] getNet]
  set loads [lsearch -all -inline -not [$root_net getITerms] [$root findITerm Y]]
  set xs [lmap load $loads {lindex [[$load getInst] getLocation] 0}]
  set ys [lmap load $loads {lindex [[$load getInst] getLocation] 1}]
  lassign [$root getLocation] root_x root_y
  set load_x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set load_y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set length [expr {double(abs($load_x - $root_x) + abs($load_y - $root_y)) / $dbu}]
  if {$length < $::env(ROOT_SPLIT_UM)} continue
  set buffer [odb::dbInst_create $block $split_master "clkbuf_root_split_$index"]
  set net [odb::dbNet_create $block "clknet_root_split_$index"]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {($root_x + $load_x) / 2}] [expr {($root_y + $load_y) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 917 "[$root getName] drives [format %.1f $length] um to its loads, split by [$buffer getName]"
  incr index
}

# SRAM clock pins
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the net above the
# nearest register leaf, because a shared leaf reached the pin over up to 50 um of wire.
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_CELL)]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set sram [$block findInst $inst_name]
  set iterm [$sram findITerm $pin_name]
  set box [$iterm getBBox]
  set best {}
  set distance {}
  foreach leaf [register_leaves [$block findNet $net_name]] {
    set location [driver_location $leaf]
    if {$location eq {}} continue
    set d [expr {abs([lindex $location 0] - [$box xMin]) + abs([lindex $location 1] - [$box yMin])}]
    if {$distance eq {} || $d < $distance} {
      set best $leaf
      set distance $d
    }
  }
  if {$best eq {}} {
    utl::error FLW 912 "no register leaf of $net_name for $inst_name/$pin_name"
  }
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set parent [[[$driver getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$index"]
  set leaf [odb::dbNet_create $block "clknet_sram_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $iterm disconnect
  $iterm connect $leaf
  set outline [$sram getBBox]
  if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
    set x [expr {[$outline xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$outline xMax] + 2 * $dbu}]
  }
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 913 "$inst_name/$pin_name gets leaf buffer [$buffer getName] on [$parent getName]"
  incr index
}
global_connect

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# early port registers
# A clock gate on a port path is clocked a gate delay ahead of the flops, and sign-off holds
# port registers to a narrow window around the mean arrival. Every port register that is
# clocked more than PORT_EARLY_PS ahead of the mean gets one buffer ahead of its clock pin.
# Each sink counts once in the mean: a clock gate's pin is both a register clock pin and a CLK pin.
proc clock_sinks {} {
  set sinks [dict create]
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */CLK]] {
    set arrival [get_property $pin arrival_max_rise]
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    if {$clock ne "" && [string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set sinks [get_full_name $pin] [list $clock $arrival]
    }
  }
  return $sinks
}
proc clock_means {sinks} {
  set totals [dict create]
  dict for {name entry} $sinks {
    dict lappend totals {*}$entry
  }
  set mean [dict create]
  foreach clock [dict keys $totals] {
    set values [dict get $totals $clock]
    dict set mean $clock [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $mean
}
set sinks [clock_sinks]
set mean [clock_means $sinks]

# scan_en is left free in the flow but held in the sign-off modes, so its paths make no port
# registers. The scan inputs' paths to the chain heads are timed in func too, so the heads are
# port registers.
set port_inputs [all_inputs -no_clocks]
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  set port_inputs [lsearch -all -inline -not -exact $port_inputs [get_ports scan_en]]
}
# Port registers are counted as scripts/clock_tree_report.tcl counts them: the endpoint of every
# input path, and every register in the fan-in of an output. The worst path's startpoint alone
# missed u_reg_bridge.acknowledge_q, whose output path to reg_ack is not the worst one through
# that AND gate, and which was then clocked 34.6 ps ahead of the reg_clk mean in run r10.
proc port_pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    set net [get_nets -quiet [get_full_name $pin]]
  }
  return [expr {$net eq "NULL" ? "" : $net}]
}
proc fanin_registers {pin} {
  set found {}
  set pending [list $pin]
  set seen [dict create]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [port_pin_net $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {[dict exists $seen $cell_name]} continue
      dict set seen $cell_name 1
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]
          || [get_property $cell is_memory] || [get_property $cell is_macro]} {
        lappend found $cell_name
      } else {
        lappend pending {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
      }
    }
  }
  return $found
}
set port_cells [dict create]
foreach path [find_timing_paths -from $port_inputs -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  foreach cell [fanin_registers [get_property $path endpoint]] {
    dict set port_cells $cell 1
  }
}
utl::info FLW 918 "[dict size $port_cells] port registers"
# A delay buffer goes in only where it narrows the worst distance from the mean of the pins
# that it moves, a clock gate counted with the flops that it drives: the gate's own delay
# spans most of the port window, so a buffer that brings an early gate's pin to the mean can
# put its flops beyond the window.
proc gate_latest {pin} {
  set latest {}
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} {
    return {}
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set arrival [get_property $load arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6
          && ($latest eq {} || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  return $latest
}
# a sink on a net that also drives buffers of the tree builder or of this hook (clkbuf*), a
# level above the leaves; the delay buffers (clkdelay*) hang on leaf nets
proc branch_sink {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || $load eq $iterm} continue
    if {[string match clkbuf* [[$load getInst] getName]]} {
      return 1
    }
  }
  return 0
}
proc buffer_early_sinks {cells sinks mean early_ps prefix {branches 0}} {
  set block [ord::get_db_block]
  set early [dict create]
  foreach cell [dict keys $cells] {
    foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_clock == 1"] {
      set name [get_full_name $pin]
      if {![dict exists $sinks $name]} continue
      lassign [dict get $sinks $name] clock arrival
      if {$arrival < [dict get $mean $clock] - $early_ps || ($branches && [branch_sink $pin])} {
        dict lappend early [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] $pin
      }
    }
  }
  set delay_master [[ord::get_db] findMaster $::env(PORT_DELAY_CELL)]
  set delay $::env(PORT_DELAY_PS)
  set delayed 0
  set skipped 0
  set index 0
  foreach net_name [dict keys $early] {
    set pins [dict get $early $net_name]
    set center [dict get $mean [lindex [dict get $sinks [get_full_name [lindex $pins 0]]] 0]]
    set first {}
    set last {}
    foreach pin $pins {
      foreach arrival [list [lindex [dict get $sinks [get_full_name $pin]] 1] [gate_latest $pin]] {
        if {$arrival eq {}} continue
        if {$first eq {} || $arrival < $first} {set first $arrival}
        if {$last eq {} || $arrival > $last} {set last $arrival}
      }
    }
    set without [expr {max($center - $first, $last - $center)}]
    set with [expr {max($center - $first - $delay, $last + $delay - $center)}]
    if {$with >= $without} {
      incr skipped [llength $pins]
      continue
    }
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block $delay_master "${prefix}_$index"]
    set delayed_net [odb::dbNet_create $block "${prefix}_net_$index"]
    $delayed_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed_net
    set xs {}
    set ys {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $delayed_net
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    incr delayed [llength $pins]
    incr index
  }
  global_connect
  estimate_parasitics -placement
  return [list $delayed $skipped]
}
# every sink of the tree, for the skew cap; a sink on a net above the leaves is a buffer level
# early, though the placement estimate can read it less than SINK_EARLY_PS ahead
proc sink_cells {sinks} {
  set cells [dict create]
  foreach name [dict keys $sinks] {
    dict set cells [get_full_name [get_cells -of_objects [get_pins $name]]] 1
  }
  return $cells
}
lassign [buffer_early_sinks $port_cells $sinks $mean $::env(PORT_EARLY_PS) clkdelay] delayed skipped
utl::info FLW 914 "$delayed early port registers get a clock buffer, $skipped would end further from the mean"
set sinks [clock_sinks]
set mean [clock_means $sinks]
lassign [buffer_early_sinks [sink_cells $sinks] $sinks $mean $::env(SINK_EARLY_PS) clkdelay_sink 1] delayed skipped
utl::info FLW 920 "$delayed early sinks get a clock buffer, $skipped would end further from the mean"

# late port registers
# A port register clocked more than PORT_LATE_PS after the mean takes its clock one level up
# the tree: a flop moves to the input of its leaf buffer, and a clock gate copy, which drives
# its flops directly, moves its own clock pin. The move is undone if it lands the register, or
# a raised gate's clock pin, more than PORT_EARLY_PS ahead of the mean.
proc clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : {}}]
}
set late [dict create]
foreach cell [dict keys $port_cells] {
  foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name]} continue
    set clock [lindex [dict get $sinks $name] 0]
    set arrival [clock_arrival $name]
    if {$arrival ne {} && $arrival > [dict get $mean $clock] + $::env(PORT_LATE_PS)} {
      dict set late $name $clock
    }
  }
}
set moves [dict create]
foreach name [dict keys $late] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver {}
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq {}} continue
  set driver_master [[$driver getMaster] getName]
  if {[string match ICG* $driver_master]} {
    dict lappend moves [$driver findITerm CLK] $name
  } elseif {[string match BUF* $driver_master]} {
    dict lappend moves $iterm $name
  }
}
set raised 0
set kept 0
dict for {moved names} $moves {
  set from [$moved getNet]
  set above {}
  foreach candidate [$from getITerms] {
    if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
      set above [[[$candidate getInst] findITerm A] getNet]
    }
  }
  if {$above eq {} || $above eq "NULL"} continue
  $moved disconnect
  $moved connect $above
  estimate_parasitics -placement
  set undo 0
  # A raised clock gate's own clock pin is a sink too, a gate delay ahead of its flops, so the
  # check reads it as well as the flops.
  set checked $names
  if {[string match ICG* [[[$moved getInst] getMaster] getName]]} {
    set output [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $names 0]]] -filter "direction == output"]
    lappend checked [get_full_name [get_pins -of_objects [get_cells -of_objects $output] -filter "name == CLK"]]
  }
  foreach name $checked {
    set arrival [clock_arrival $name]
    if {$arrival eq {} || $arrival < [dict get $mean [dict get $late [lindex $names 0]]] - $::env(PORT_EARLY_PS)} {
      set undo 1
    }
  }
  if {$undo} {
    $moved disconnect
    $moved connect $from
    estimate_parasitics -placement
    incr kept [llength $names]
  } else {
    incr raised [llength $names]
  }
}
utl::info FLW 916 "[dict size $late] late port registers, $raised raised one tree level, $kept left in place"

repair_timing_helper
source $::env(FLOW_DIR)/fence_members.tcl
detailed_placement

# early port registers, again
# The raised registers, repair and legalization move arrivals after the first pass: in run r11
# the pixel output gates read 28 to 31 ps ahead of the mean after them. A second pass on the
# legalized tree buffers what is early now, and global routing repairs the hold that this costs.
estimate_parasitics -placement
set sinks [clock_sinks]
lassign [buffer_early_sinks $port_cells $sinks [clock_means $sinks] $::env(PORT_EARLY_PS) clkdelay_final] delayed skipped
utl::info FLW 919 "$delayed early port registers get a clock buffer after repair, $skipped would end further from the mean"
detailed_placement
check_placement -verbose
