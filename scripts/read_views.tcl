set views $::env(VIEW_DIR)
set failures {}

proc fail {message} {
  puts "FAIL $message"
  lappend ::failures $message
}

# Runs one reading command and fails on any warning or error that it prints.
proc read_view {command} {
  if {[info commands utl::teeStringBegin] ne ""} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set printed [utl::teeStringEnd]
  } else {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set printed [sta::redirect_string_end]
    puts -nonewline $printed
  }
  if {$failed} {
    fail "$command: $message"
  }
  foreach line [regexp -all -inline -line -nocase {^\[?(?:warning|error).*$} $printed] {
    fail "$command: $line"
  }
}

proc finish {} {
  if {[llength $::failures]} {
    puts "read_views: [llength $::failures] failed"
    exit 1
  }
  puts "read_views: passed"
  exit 0
}

# interfaces of the timing budgets, with their internal margins in ps
set interfaces {
  bitstream      {clock clk     margin 637  inputs {bs_valid bs_data*}            outputs {bs_ready}}
  reference_fill {clock clk     margin 527  inputs {rf_valid rf_data*}            outputs {rf_ready}}
  pixel_output   {clock clk     margin 582  inputs {px_ready}                     outputs {px_valid px_data*}}
  register_port  {clock reg_clk margin 2850 inputs {reg_req reg_we reg_addr* reg_wdata*} outputs {reg_ack reg_rdata*}}
}
set hold_uncertainty 8
set output_load 10

# ports that func holds at 0 by case analysis, and the scan chain on reg_clk
set held_ports {scan_en scan_mode}
set register_chain 7

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

if {![info exists ::env(VIEW_MODE)]} {
  # abstract LEF
  read_view [list read_lef $::env(VIEW_TECH_LEF)]
  read_view [list read_lef $views/vdp.lef]
  set master [[ord::get_db] findMaster vdp]
  if {$master eq "NULL"} {
    fail "vdp.lef holds no macro vdp"
    finish
  }
  if {[$master getType] ne "BLOCK"} {
    fail "vdp is a [$master getType], not a BLOCK"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts "vdp: [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um"

  # pin edges as the pin table gives them, layers as the pin placement uses them
  set sides {
    north {bs_* reg_*}
    west {rf_*}
    east {px_*}
    south {clk rst_n scan_*}
  }
  set layers [dict create north $::env(VIEW_LAYERS_V) south $::env(VIEW_LAYERS_V) \
                west $::env(VIEW_LAYERS_H) east $::env(VIEW_LAYERS_H)]
  set lef_pins {}
  set east_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      set straps 0
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
        incr straps
      }
      puts "$name: [$mterm getSigType], $straps straps on M9"
      dict set supplies $name [$mterm getSigType]
      continue
    }
    lappend lef_pins $name
    set side ""
    dict for {edge patterns} $sides {
      if {[matches $name $patterns]} {
        set side $edge
        break
      }
    }
    if {$side eq ""} {
      fail "pin $name belongs to no edge of the pin table"
      continue
    }
    if {![llength $boxes]} {
      fail "pin $name has no shape"
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box xMin] == 0} {lappend edges west}
      if {[$box xMax] == $width} {lappend edges east}
      if {[$box yMin] == 0} {lappend edges south}
      if {[$box yMax] == $height} {lappend edges north}
      if {$edges ne [list $side]} {
        fail "pin $name touches {$edges}, not the $side edge"
      }
      if {$layer ni [dict get $layers $side]} {
        fail "pin $name is on $layer, not on [dict get $layers $side]"
      }
      if {$side eq "east"} {
        lappend east_pins [list $name [expr {[$box yMin] + [$box yMax]}]]
      }
    }
  }
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![info exists supplies] || ![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
      fail "no $type pin $name"
    }
  }
  puts "[llength $lef_pins] signal pins"

  # the pixel pins run from north to south in the deblocking filter's order
  set order {}
  set file [open $views/pixel_pin_order.txt]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend order $line
    }
  }
  close $file
  set placed [lmap pin [lsort -integer -decreasing -index 1 $east_pins] {lindex $pin 0}]
  if {$placed ne $order} {
    fail "east pins are not in the order of pixel_pin_order.txt"
  } else {
    puts "east pins: [llength $placed] in the order of pixel_pin_order.txt"
  }

  # timing models
  foreach corner $::env(VIEW_CORNERS) {
    read_view [list read_liberty $views/vdp_$corner.lib]
    set model $views/func_$corner.model.sdc
    set file [open $model]
    set constraints [read $file]
    close $file
    if {[regexp -line {^\s*set_driving_cell} $constraints]} {
      fail "$model sets a driving cell, which the model's arcs would include"
    }

    # pins and arcs, from the Liberty text
    set pins {}
    set arcs {}
    set arc -1
    set file [open $views/vdp_$corner.lib]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        lappend pins $pin
      } elseif {[regexp {^\s*timing\(\)} $line]} {
        incr arc
        dict set arcs $arc [dict create pin $pin related "" type ""]
      } elseif {$arc < 0} {
        continue
      } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        dict set arcs $arc related $related
      } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        dict set arcs $arc type $type
      } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
        set current $table
      } elseif {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
        dict set arcs $arc $current index [split [string map {" " ""} $numbers] ,]
      } elseif {[regexp {values\("([^"]+)"\)} $line -> numbers]} {
        dict set arcs $arc $current values [split [string map {" " ""} $numbers] ,]
      }
    }
    close $file
    set signal_pins [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]
    if {[lsort $signal_pins] ne [lsort $lef_pins]} {
      fail "vdp_$corner.lib and vdp.lef do not hold the same pins"
    }

    # scan ports: no arc on a held port, and each chain port against its chain's clock alone
    set held_arcs 0
    set chain_arcs 0
    dict for {index timing} $arcs {
      set pin [dict get $timing pin]
      set related [dict get $timing related]
      set type [expr {[dict get $timing type] eq "" ? "combinational" : [dict get $timing type]}]
      if {$pin in $held_ports || $related in $held_ports} {
        set held [expr {$pin in $held_ports ? $pin : $related}]
        fail "vdp_$corner.lib: $pin has a $type arc against $related, but func holds $held at 0"
        incr held_arcs
      } elseif {[regexp {^scan_(?:in|out)\[(\d+)\]$} $pin -> chain]} {
        set clock [expr {$chain == $register_chain ? "reg_clk" : "clk"}]
        if {$related ne $clock} {
          fail "vdp_$corner.lib: $pin has a $type arc against $related, not $clock"
        }
        incr chain_arcs
      }
    }
    puts "$corner: $held_arcs arcs on [join $held_ports { or }], $chain_arcs on the scan chain ports"

    # The budgets count from the mean clock arrival, taken here as the midpoint of the model's
    # early and late clock tree paths.
    set arrival {}
    dict for {index timing} $arcs {
      if {[dict get $timing type] in {min_clock_tree_path max_clock_tree_path}} {
        dict lappend arrival [dict get $timing pin] [lindex [dict get $timing cell_rise values] 0]
      }
    }
    dict for {name interface} $interfaces {
      set clock [dict get $interface clock]
      set margin [dict get $interface margin]
      if {![dict exists $arrival $clock] || [llength [dict get $arrival $clock]] != 2} {
        fail "vdp_$corner.lib: no clock tree path on $clock"
        continue
      }
      set mean [expr {([lindex [dict get $arrival $clock] 0] + [lindex [dict get $arrival $clock] 1]) / 2}]
      puts [format "%-7s %-14s %s arrives at %.1f ps" $corner $name $clock $mean]
      set worst [dict create setup_rising {} hold_rising {} rising_edge {}]
      foreach pin $signal_pins {
        set output [matches $pin [dict get $interface outputs]]
        if {!$output && ![matches $pin [dict get $interface inputs]]} continue
        set found {}
        dict for {index timing} $arcs {
          if {[dict get $timing pin] ne $pin} continue
          set type [dict get $timing type]
          if {[dict get $timing related] ne $clock} {
            fail "vdp_$corner.lib: $pin has a $type arc against [dict get $timing related], not $clock"
            continue
          }
          lappend found $type
          switch $type {
            setup_rising {
              set value [tcl::mathfunc::max {*}[dict get $timing rise_constraint values] \
                           {*}[dict get $timing fall_constraint values]]
              set slack [expr {$margin - $mean - $value}]
            }
            hold_rising {
              set value [tcl::mathfunc::max {*}[dict get $timing rise_constraint values] \
                           {*}[dict get $timing fall_constraint values]]
              set slack [expr {$mean - $hold_uncertainty - $value}]
            }
            rising_edge {
              set value -1e9
              foreach table {cell_rise cell_fall} {
                set index [dict get $timing $table index]
                set values [dict get $timing $table values]
                set point [expr {min([llength $index] - 2, max(0, [lsearch -bisect -real $index $output_load]))}]
                lassign [lrange $index $point [expr {$point + 1}]] low high
                lassign [lrange $values $point [expr {$point + 1}]] at_low at_high
                set delay [expr {$at_low + ($at_high - $at_low) * ($output_load - $low) / ($high - $low)}]
                set value [expr {max($value, $delay)}]
              }
              set slack [expr {$margin + $mean - $value}]
            }
            default {
              fail "vdp_$corner.lib: $pin has a $type arc"
              continue
            }
          }
          if {[dict get $worst $type] eq "" || $slack < [lindex [dict get $worst $type] 1]} {
            dict set worst $type [list $pin $slack]
          }
        }
        set expected [expr {$output ? {rising_edge} : {hold_rising setup_rising}}]
        if {[lsort $found] ne $expected} {
          fail "vdp_$corner.lib: $pin has the arcs {$found}, not {$expected} against $clock"
        }
      }
      dict for {type pin_slack} $worst {
        if {$pin_slack eq ""} continue
        lassign $pin_slack pin slack
        puts [format "%-7s %-14s %-12s worst %-16s %8.1f ps within the margin" $corner $name $type $pin $slack]
        if {$slack < 0} {
          fail "vdp_$corner.lib: $pin $type exceeds the $name margin by [format %.1f [expr {-$slack}]] ps"
        }
      }
    }
  }
  finish
}

# timing of one mode and corner from the netlist, parasitics and hand-off constraints
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS_$corner) {
  read_liberty $library
}
read_view [list read_verilog $views/vdp.v]
read_view {link_design vdp}
read_view [list read_spef $views/vdp.spef]
report_parasitic_annotation
set file [open $views/$mode.sdc]
set handoff [read $file]
close $file
foreach pattern {/opt/signoff {^\s*source\M} at_mean_arrival} {
  if {[regexp -line $pattern $handoff]} {
    fail "$mode.sdc holds '$pattern'"
  }
}
read_view [list read_sdc $views/$mode.sdc]

report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_wns -digits 2
report_tns -digits 2
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# worst slack against the original constraints in the flow's session
set file [open $views/flow/${mode}_$corner.slack]
set flow [read $file]
close $file
foreach {check side} {setup max hold min} {
  set here [sta::worst_slack -$side]
  set there [dict get $flow $check]
  puts [format "%s %s %s: %.2f ps from the hand-off, %.2f ps from the original" $mode $corner $check $here $there]
  if {abs($here - $there) > 1.0} {
    fail "$mode $corner worst $check slack $here ps differs from the original's $there ps by more than 1 ps"
  }
}

# the constraints as the timer holds them, against the flow's, one command a line
proc held_constraints {file} {
  set channel [open $file]
  set text [string map [list "\\\n" ""] [read $channel]]
  close $channel
  set lines {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match #* $line] || [string match current_design* $line]} continue
    lappend lines $line
  }
  return $lines
}

proc reference_pins {lines} {
  set pins {}
  foreach line $lines {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
      dict set pins $clock $pin
    }
  }
  return $pins
}

file mkdir $views/read
write_sdc -no_timestamp $views/read/${mode}_$corner.sdc
set held [held_constraints $views/read/${mode}_$corner.sdc]
set original [held_constraints $views/flow/${mode}_$corner.sdc]
set held_pins [reference_pins $held]
dict for {clock pin} [reference_pins $original] {
  if {[dict exists $held_pins $clock]} {
    puts "$mode $corner: $clock delays refer to [dict get $held_pins $clock], in the flow's session to $pin"
  }
}

# The flow's session picks its reference pins at its own corner, so the comparison leaves them out.
set held [lsort [lmap line $held {regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {-reference_pin PIN}}]]
set original [lsort [lmap line $original {regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {-reference_pin PIN}}]]
set missing {}
foreach line $original {
  if {$line ni $held} {
    lappend missing $line
  }
}
set extra {}
foreach line $held {
  if {$line ni $original} {
    lappend extra $line
  }
}
foreach line [lrange $missing 0 4] {
  fail "$mode.sdc lacks: $line"
}
foreach line [lrange $extra 0 4] {
  fail "$mode.sdc adds: $line"
}
puts "$mode $corner: [llength $held] constraints held, [llength $missing] missing, [llength $extra] added"

# port paths by interface
if {$mode eq "func"} {
  dict for {name interface} $interfaces {
    set inputs [get_ports [dict get $interface inputs]]
    set outputs [get_ports [dict get $interface outputs]]
    foreach {check side} {setup max hold min} {
      set from [get_property [lindex [find_timing_paths -from $inputs -path_delay $side -sort_by_slack] 0] slack]
      set to [get_property [lindex [find_timing_paths -to $outputs -path_delay $side -sort_by_slack] 0] slack]
      puts [format "%-7s %-14s %-5s inputs %8.1f ps  outputs %8.1f ps" $corner $name $check $from $to]
    }
  }
}
finish
