set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints, read again from the source so that unmatched names show
utl::teeStringBegin
read_sdc $::env(FLOW_SDC_FILE)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [utl::teeStringEnd]
set listed 0
foreach line [split $text "\n"] {
  if {[regexp {not found} $line]} {
    lappend failures "constraints: [string trim $line]"
  }
  if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoint} $line]} {
    set listed 1
  } elseif {[regexp {^Warning: } $line]} {
    set listed 0
    if {[regexp {There (is|are) [0-9]+ } $line]} {
      lappend failures "constraints: [string trim $line]"
    }
  } elseif {$listed && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    # an asynchronous input is bounded by its maximum delay alone
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins] || ![llength [find_timing_paths -to $pins -path_delay max]]} {
      lappend failures "constraints: unconstrained endpoint $endpoint"
    }
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % [[ord::get_db_tech] getManufacturingGrid] || $y % [[ord::get_db_tech] getManufacturingGrid]} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$box xMin] < [$r xMax] && [$r xMin] < [$box xMax] && [$box yMin] < [$r yMax] && [$r yMin] < [$box yMax]} {
      lappend failures "macro $name covers row [$row getName]"
      break
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# cells are not on their rows until legalization, so the grid is checked without them
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 940 "[llength $failures] placement checks failed"
}
utl::info FLW 941 "constraints, macros and supplies pass after global placement"
