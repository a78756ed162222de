set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [single_input $inst]] == 1} {
      set net [[lindex [single_input $inst] 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# port or scan flop that drives a net through buffers and inverters
proc data_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    if {[llength [single_input $inst]] != 1} break
    set net [[lindex [single_input $inst] 0] getNet]
  }
  return {}
}

# scan flops that a net reaches through buffers and inverters
proc data_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[llength [single_input $inst]] == 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[data_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

# flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk reg_clk}} {
    utl::error FLW 920 "scan flop [$inst getName] is clocked from '$root'"
  }
  dict set domain $inst $root
  lappend flops $inst
}

# A synchronizer's first stage is shifted straight into its second stage, so that it feeds
# nothing but that stage and never ends a chain.
set follower {}
foreach inst $flops {
  set source [data_source [[$inst findITerm D] getNet]]
  lassign $source kind from
  set first_stage [expr {($kind eq "port" && $from in {rst_n reg_rst_n}) ||
                         ($kind eq "flop" && [dict get $domain $from] ne [dict get $domain $inst])}]
  if {!$first_stage} continue
  set loads [data_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1 || [dict get $domain [lindex $loads 0]] ne [dict get $domain $inst]} {
    utl::error FLW 921 "synchronizer stage [$inst getName] does not feed exactly one second stage"
  }
  dict set follower $inst [lindex $loads 0]
}
set followers [dict values $follower]

# chain units, each placed where its first flop is
set units {clk {} reg_clk {}}
foreach inst $flops {
  if {$inst in $followers} continue
  set unit [list $inst]
  while {[dict exists $follower [lindex $unit end]]} {
    lappend unit [dict get $follower [lindex $unit end]]
  }
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  dict lappend units [dict get $domain $inst] [list $x $y $unit]
}

# A chain runs north through the west half of its stripe and back south through the east
# half, so that it starts and ends near the scan pins on the south edge.
proc loop_order {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set north [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $units $half end]]
  set order {}
  foreach unit [concat $north $south] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# stripes of equal length on clk, one chain on reg_clk
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set core_units [lsort -integer -index 0 [dict get $units clk]]
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength [lindex $unit 2]]
}
set chains {}
set stripe {}
set count 0
foreach unit $core_units {
  lappend stripe $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= ([llength $chains] + 1) * $core_flops / double($core_chains) && [llength $chains] < $core_chains - 1} {
    lappend chains [loop_order $stripe]
    set stripe {}
  }
}
lappend chains [loop_order $stripe]
while {[llength $chains] < $core_chains} {
  lappend chains {}
}
set register_chain [loop_order [dict get $units reg_clk]]
set chains [linsert $chains $::env(SCAN_REG_CLK_CHAIN) $register_chain]

# stitching
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# generated by flow/scan_stitch.tcl: chain, clock, scan flops from scan_in to scan_out"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set clock [expr {$chain == $::env(SCAN_REG_CLK_CHAIN) ? "reg_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[llength $order]} {
    $port disconnect
    $port connect $net
  }
  puts $report "chain $chain $clock [llength $order] [lmap inst $order {$inst getName}]"
  utl::info FLW 922 "scan chain $chain on $clock holds [llength $order] flops"
}
close $report

# the ties that held the scan outputs low now drive nothing
eliminate_dead_logic
