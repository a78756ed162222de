set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of its drive and flavour. The two masters differ in their pins,
# so the flop is rebuilt under its own name rather than swapped, and its scan input is left
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $old -> drive flavour]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 910 "no scan twin for $old ($name)"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$dont_touch} {
    $flop setDoNotTouch 1
  }
  incr swapped
}
utl::info FLW 911 "$swapped flops replaced by scan flops"

# any other register would break a chain
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    utl::error FLW 912 "$master [$inst getName] has no scan twin in this flow"
  }
}
