read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

proc box_line {kind name box} {
  return "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die - [$block getDieArea]]
puts $out [box_line core - [$block getCoreArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro [$inst getName] [$inst getBBox]]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    puts $out [box_line cell [$inst getName] [$inst getBBox]]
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
