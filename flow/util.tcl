proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc permute_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(PERMUTE_PATTERN) [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# side of a square fence that holds the permute cells at the fence density, or 0
proc permute_fence_side {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [permute_cells] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$area == 0} {
    return 0
  }
  return [expr {sqrt($area / $::env(PERMUTE_FENCE_DENSITY))}]
}
