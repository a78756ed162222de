source $::env(FLOW_DIR)/util.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_center [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set ref_top [expr {double([[[find_macro fakeram_256x128 {*g_ref\[0\]*}] getBBox] yMax]) / $dbu}]
set imem [[find_macro fakeram_256x64 {*g_imem\[1\]*}] getBBox]
set imem_bottom [expr {double([$imem yMin]) / $dbu}]
set imem_right [expr {double([$imem xMax]) / $dbu}]
set coef_left [expr {double([[[find_macro fakeram7_64x256 {*u_coef*}] getBBox] xMin]) / $dbu}]
set margin 2.0

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# register port, north above the front end
set register_split [expr {$core_center - 14}]
set_io_pin_constraint -region top:[expr {$imem_right + $margin}]-$register_split \
  -pin_names [port_names {reg_*}]

# bitstream, north above the cavlc unit beside the coefficient buffer
set_io_pin_constraint -region top:$register_split-[expr {$coef_left - $margin}] \
  -pin_names [port_names {bs_*}]

# reference fill, west between the buffer pair and the instruction memories
set_io_pin_constraint -region left:[expr {$ref_top + $margin}]-[expr {$imem_bottom - $margin}] \
  -pin_names [port_names {rf_*}]

# pixel output, east in the pin order of the deblocking filter
set order {}
set file [open $::env(PIXEL_PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend order $line
  }
}
close $file
set pixel_ports [lsort [port_names {px_*}]]
if {[lsort $order] ne $pixel_ports} {
  utl::error FLW 930 "$::env(PIXEL_PIN_ORDER) does not list exactly the px_* ports"
}
# the pin placer fills an east group from south to north, and the file runs north to south
set_io_pin_constraint -region right:* -pin_names [lreverse $order] -group -order

# clock at the middle of the south edge, reset and scan beside it
set_io_pin_constraint -region bottom:[expr {$core_center - 1}]-[expr {$core_center + 1}] -pin_names clk
set_io_pin_constraint -region bottom:* -pin_names [port_names {rst_n scan_*}]
