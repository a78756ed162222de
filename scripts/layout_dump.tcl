read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

proc box_line {kind name box} {
  return "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die - [$block getDieArea]]
puts $out [box_line core - [$block getCoreArea]]
# unit of each cell
# Flat synthesis names most gates and buffers by number alone. Such a cell takes the unit that
# most of its neighbours on its nets carry, in two passes, so that chains of them are coloured too.
proc name_unit {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_core\.u_permute|g_\w+\[\d+\]\.\w+|u_\w+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}
set units [dict create]
foreach inst [$block getInsts] {
  dict set units $inst [name_unit [$inst getName]]
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst [$block getInsts] {
    if {[dict get $units $inst] ne "" || [[$inst getMaster] isBlock]} continue
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 40} continue
      foreach other [$net getITerms] {
        set unit [dict get $units [$other getInst]]
        if {$unit ne ""} {
          dict incr votes $unit
        }
      }
    }
    if {[dict size $votes]} {
      dict set units $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro [$inst getName] [$inst getBBox]]
  } elseif {![$master isEndCap] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set unit [dict get $units $inst]
    puts $out [box_line cell [expr {$unit eq "" ? [$inst getName] : "$unit/[$inst getName]"}] [$inst getBBox]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [box_line region [$region getName] $box]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    puts $out [box_line pin [$bterm getName] [$bterm getBBox]]
  }
}
close $out
