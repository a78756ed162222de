# usage: VT_DESIGN=<odb or netlist> [VT_TOP=vdp] [VT_LEFS="tech.lef cells.lef ..."]
#        openroad -exit -no_init -no_splash scripts/vt_mix.tcl
set slvt_limit_pct 35.0

proc fail {message} {
  puts "FAIL vt_mix: $message"
  exit 1
}

if {![info exists ::env(VT_DESIGN)] || ![file readable $::env(VT_DESIGN)]} {
  fail "no readable VT_DESIGN"
}
set design $::env(VT_DESIGN)

# netlist input needs the kit's views to link
if {[string match *.odb $design]} {
  if {[catch {read_db $design} problem]} {
    fail "cannot read $design: $problem"
  }
} else {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  if {[info exists ::env(VT_LEFS)]} {
    set lefs $::env(VT_LEFS)
  } else {
    set lefs [concat [glob $platform/lef/asap7_tech_*.lef] [lsort [glob $platform/lef/asap7sc7p5t_28_*.lef]] \
                [lsort [glob $platform/lef/fakeram*.lef]]]
  }
  set top [expr {[info exists ::env(VT_TOP)] ? $::env(VT_TOP) : "vdp"}]
  suppress_message ORD 2011
  if {[catch {
    foreach lef $lefs {
      read_lef $lef
    }
    read_verilog $design
    link_design $top
  } problem]} {
    fail "cannot link $design: $problem"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $design"
}

# taps, fill and decap are physical only and are left out
set flavours {L lvt R rvt SL slvt SRAM sram}
set count [dict create lvt 0 rvt 0 slvt 0 sram 0 macro 0]
set excluded [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
    dict incr excluded $type
    continue
  }
  if {[$master isBlock]} {
    dict incr count macro
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> tag]} {
    dict incr count [dict get $flavours $tag]
  } else {
    lappend unknown [$master getName]
  }
}

set total [expr {[::tcl::mathop::+ {*}[dict values $count]] + [llength $unknown]}]
puts "design $design"
if {[dict size $excluded] == 0} {
  puts "excluded none (no tap, fill, decap or endcap cells)"
} else {
  puts "excluded [join [lmap {type number} $excluded {string cat [string tolower $type] " " $number}] {, }]"
}
puts "cells $total"
if {$total == 0} {
  fail "no cells counted"
}
dict for {name number} $count {
  puts [format "%-6s %7d %6.2f%%" $name $number [expr {100.0 * $number / $total}]]
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
}

set slvt_pct [expr {100.0 * [dict get $count slvt] / $total}]
if {$slvt_pct > $slvt_limit_pct} {
  fail [format "slvt %.2f%% of cells, over %.0f%%" $slvt_pct $slvt_limit_pct]
}
puts [format "PASS vt_mix: slvt %.2f%% of cells, at most %.0f%%" $slvt_pct $slvt_limit_pct]
