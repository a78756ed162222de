read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# routing layers from the specification's limits
set limits_file [open [file dirname $::env(FLOW_DIR)]/signoff/vdp.limits.toml]
set limits [read $limits_file]
close $limits_file
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_signal_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set tech [ord::get_db_tech]
set top_signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_center [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# outline
# The die and the core are the constants fixed at RTL freeze (flow/floorplan.mk), to the
# database unit. The synthesized area of the run gives the starting utilization for the record.
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $value]}]
}
proc same_box {box numbers} {
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] number $numbers {
    if {$value != round($number * $::dbu)} {
      return 0
    }
  }
  return 1
}
check [same_box $die $::env(DIE_AREA)] "die [box_um $die] um is the fixed outline ($::env(DIE_AREA))"
check [same_box $core $::env(CORE_AREA)] "core [box_um $core] um is the fixed outline ($::env(CORE_AREA))"
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
puts "info: die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um, [format %.1f $die_area] um2"
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - $::env(TARGET_ASPECT_RATIO)) <= 0.01 && $core_width > $core_height}] \
  "core [format %.3f $core_width] x [format %.3f $core_height] um, aspect [format %.4f $aspect] against $::env(TARGET_ASPECT_RATIO), wider than tall"
set area_file [open $::env(SYNTH_AREA_FILE)]
foreach line [split [read $area_file] "\n"] {
  if {[regexp {^export (\S+) = (.*)$} $line -> name value]} {
    set synth_value($name) $value
  }
}
close $area_file
set start_area [expr {$synth_value(SYNTH_CELL_AREA_UM2) + $synth_value(SYNTH_MACRO_AREA_UM2)}]
puts "info: starting utilization [format %.2f [expr {100.0 * $start_area / ($core_width * $core_height)}]]%\
 (this run's synthesized cells and macros over the fixed core; $::env(TARGET_UTILIZATION)% at the freeze)"
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts "info: placed utilization [format %.2f [expr {100.0 * $placed_area / ($core_width * $core_height)}]]% with taps, scan, buffers and macros"

# macros
proc macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  check [expr {[llength $found] == 1}] "one $master matches $pattern"
  return [lindex $found 0]
}

# side of the core that a macro's signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set ref0 [macro fakeram_256x128 {*g_ref\[0\]*}]
set ref1 [macro fakeram_256x128 {*g_ref\[1\]*}]
set imem0 [macro fakeram_256x64 {*g_imem\[0\]*}]
set imem1 [macro fakeram_256x64 {*g_imem\[1\]*}]
set coef [macro fakeram7_64x256 {*u_coef*}]
set dmem [macro fakeram_256x128 {*u_dmem*}]
set flush $row_height
foreach {inst orientation side edges} [list \
    $ref0 MY east {west south} $ref1 MY east {south} \
    $imem0 MY east {west north} $imem1 MY east {north} \
    $coef R0 west {north} $dmem R180 east {south}] {
  set name [$inst getName]
  set box [$inst getBBox]
  check [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient], planned $orientation"
  check [expr {[pin_side $inst] eq $side}] "$name pins face [pin_side $inst], planned $side"
  foreach edge $edges {
    switch $edge {
      west {set gap [um [expr {[$box xMin] - [$core xMin]}]]}
      east {set gap [um [expr {[$core xMax] - [$box xMax]}]]}
      south {set gap [um [expr {[$box yMin] - [$core yMin]}]]}
      north {set gap [um [expr {[$core yMax] - [$box yMax]}]]}
    }
    check [expr {$gap >= 0 && $gap < $flush}] "$name flush with the $edge core edge ([format %.3f $gap] um)"
  }
}
check [expr {[um [[$coef getBBox] xMin]] > $core_center}] "coefficient buffer east of center"
check [expr {[um [[$dmem getBBox] xMax]] < $core_center}] "data memory west of center"
foreach {first second} [list $ref0 $ref1 $imem0 $imem1] {
  set channel [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
  check [expr {$channel >= $::env(MACRO_CHANNEL_UM) && $channel < $::env(MACRO_CHANNEL_UM) + $site_width}] \
    "channel of [format %.3f $channel] um beside [$first getName], planned $::env(MACRO_CHANNEL_UM)"
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= [[$first getBBox] xMax] && [$box xMax] >= [[$second getBBox] xMin]} {
      set covered 1
    }
  }
  check $covered "soft blockage over the channel beside [$first getName]"
}

# keep-outs
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macros [list $ref0 $ref1 $imem0 $imem1 $coef $dmem]
set rows_in_halo 0
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set m [$inst getBBox]
    if {[$r xMin] < [$m xMax] + $halo_x && [$m xMin] - $halo_x < [$r xMax] &&
        [$r yMin] < [$m yMax] + $halo_y && [$m yMin] - $halo_y < [$r yMax]} {
      incr rows_in_halo
    }
  }
}
check [expr {$rows_in_halo == 0}] "no row within the $::env(MACRO_ROWS_HALO_X) um halo of a macro ($rows_in_halo found)"
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set c [$inst getBBox]
  set x [expr {([$c xMin] + [$c xMax]) / 2}]
  set y [expr {([$c yMin] + [$c yMax]) / 2}]
  foreach m $macros {
    set box [$m getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      incr inside
    }
  }
}
check [expr {$inside == 0}] "no standard cell inside a macro ($inside found)"

# permute fence
set members 0
set outside 0
foreach inst [$block getInsts] {
  if {[string match $::env(PERMUTE_PATTERN) [$inst getName]]} {
    incr members
    if {[$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne "permute"} {
      incr outside
    }
  }
}
if {$members} {
  set region [$block findRegion permute]
  set centered 0
  if {$region ne "NULL"} {
    foreach box [$region getBoundaries] {
      set x [expr {([$core xMin] + [$core xMax]) / 2}]
      set y [expr {([$core yMin] + [$core yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set centered 1
      }
    }
  }
  check $centered "permute fence covers the core center"
  check [expr {$outside == 0}] "all $members permute cells belong to the fence ($outside do not)"
} else {
  puts "info: no cell matches $::env(PERMUTE_PATTERN), so no fence is expected"
}

# pins
proc port_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box yMax] == [$die yMax]} {return north}
  return none
}

set ref_top [[$ref0 getBBox] yMax]
set imem_bottom [[$imem0 getBBox] yMin]
set misplaced {}
set pixel_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side [port_side $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $::top_supply_layer} {
          lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  switch -glob $name {
    bs_* - reg_* {set planned north}
    rf_* {set planned west}
    px_* {set planned east}
    default {set planned south}
  }
  if {$side ne $planned} {
    lappend misplaced "$name on the $side edge"
  }
  set box [$bterm getBBox]
  if {$planned eq "west" && ([$box yMin] < $ref_top || [$box yMax] > $imem_bottom)} {
    lappend misplaced "$name not between the buffer pair and the instruction memories"
  }
  if {$name eq "clk" && abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_center) > 2.0} {
    lappend misplaced "clk not at the middle of the south edge"
  }
  if {$planned eq "east"} {
    lappend pixel_pins [list [expr {-([$box yMin] + [$box yMax])}] $name]
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $::top_signal_level} {
        lappend misplaced "$name on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
check [expr {![llength $misplaced]}] "every port on its planned edge and layer [lrange $misplaced 0 9]"
set order {}
set file [open $::env(PIXEL_PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend order $line
  }
}
close $file
set placed_order [lmap pin [lsort -integer -index 0 $pixel_pins] {lindex $pin 1}]
check [expr {$placed_order eq $order}] "pixel pins from north to south in the order of [file tail $::env(PIXEL_PIN_ORDER)]"

# routing layers
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal_layer}] \
  "flow routes signals up to $::env(MAX_ROUTING_LAYER), limit $top_signal_layer"
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_signal_level} {
        incr high_wires
        break
      }
    }
  }
}
check [expr {$high_wires == 0}] "no signal net routed above $top_signal_layer ($high_wires found)"
foreach layer {M8 M9} {
  set straps 0
  set foreign 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          if {[$net getSigType] in {POWER GROUND}} {incr straps} else {incr foreign}
        }
      }
    }
  }
  check [expr {$straps > 0 && $foreign == 0}] "$layer carries $straps supply straps and no signal"
}

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {return $iterm}
  }
  return NULL
}

proc passes {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![string match ICG* [[$inst getMaster] getName]]} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

# input port or flop behind a net, through buffers, inverters and clock gates
proc origin {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {return [list port [$bterm getName]]}
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {return [list flop $inst]}
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [passes $inst]]} {
      set net [[lindex [passes $inst] 0] getNet]
    } else {
      break
    }
  }
  return {}
}

proc clock_of {inst} {
  return [lindex [origin [[$inst findITerm CLK] getNet]] 1]
}

# the scan input that a net reaches, through buffers and inverters
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    set through [passes $inst]
    if {[llength $through] && [[lindex $through 1] getNet] ne "NULL"} {
      set found [next_scan_input [[lindex $through 1] getNet]]
      if {$found ne "NULL"} {return $found}
    }
  }
  return NULL
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {return 1}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set through [passes [$iterm getInst]]
    if {[llength $through] && [[lindex $through 1] getNet] ne "NULL" && [reaches_port [[lindex $through 1] getNet] $port]} {
      return 1
    }
  }
  return 0
}

set scan_flops {}
set plain_flops 0
set loose_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[origin [[$inst findITerm SE] getNet]] ne {port scan_en}} {
      incr loose_enables
    }
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    incr plain_flops
  }
}
check [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops are not)"
check [expr {$loose_enables == 0}] "every scan flop's SE is driven from scan_en ($loose_enables are not)"

set on_chain {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set planned_clock [expr {$chain == $::env(SCAN_REG_CLK_CHAIN) ? "reg_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last NULL
  while {$net ne "NULL"} {
    set inst [next_scan_input $net]
    if {$inst eq "NULL" || [dict exists $on_chain $inst]} break
    dict set on_chain $inst $chain
    dict set clocks [clock_of $inst] 1
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set ends [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
  check [expr {$length > 0 && $ends}] "chain $chain runs from scan_in\[$chain\] through $length flops to scan_out\[$chain\]"
  check [expr {[dict keys $clocks] eq $planned_clock}] "chain $chain is clocked by [dict keys $clocks] alone, planned $planned_clock"
  if {$last ne "NULL"} {
    lassign [origin [[$last findITerm D] getNet]] kind from
    set first_stage [expr {($kind eq "port" && $from in {rst_n reg_rst_n}) ||
                           ($kind eq "flop" && [clock_of $from] ne [clock_of $last])}]
    check [expr {!$first_stage}] "chain $chain does not end on a synchronizer's first stage ([$last getName])"
  }
}
check [expr {[dict size $on_chain] == [llength $scan_flops]}] \
  "[dict size $on_chain] of [llength $scan_flops] scan flops are on a chain"

if {$failures} {
  puts "check_layout: $failures checks failed"
  exit 1
}
puts "check_layout: all checks passed"
