source $::env(FLOW_DIR)/util.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_center [expr {($core_left + $core_right) / 2}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]
set channel $::env(MACRO_CHANNEL_UM)

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc on_sites {x {round ceil}} {
  upvar core_left left site_width pitch
  set sites [expr {($x - $left) / $pitch}]
  set sites [expr {$round eq "ceil" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$left + $sites * $pitch}]
}

proc on_rows {y} {
  upvar core_bottom bottom row_height pitch
  return [expr {$bottom + floor(($y - $bottom) / $pitch + 1e-6) * $pitch}]
}

proc place_at {inst x y orientation} {
  log_cmd place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# reference buffers, south-west corner, pins east
set ref0 [find_macro fakeram_256x128 {*g_ref\[0\]*}]
set ref1 [find_macro fakeram_256x128 {*g_ref\[1\]*}]
lassign [macro_size $ref0] ref_width ref_height
place_at $ref0 $core_left $core_bottom MY
place_at $ref1 [on_sites [expr {$core_left + $ref_width + $channel}]] $core_bottom MY

# instruction memories, north-west corner, pins east with the read data toward the buffers
set imem0 [find_macro fakeram_256x64 {*g_imem\[0\]*}]
set imem1 [find_macro fakeram_256x64 {*g_imem\[1\]*}]
lassign [macro_size $imem0] imem_width imem_height
set imem_bottom [on_rows [expr {$core_top - $imem_height}]]
place_at $imem0 $core_left $imem_bottom MY
place_at $imem1 [on_sites [expr {$core_left + $imem_width + $channel}]] $imem_bottom MY

# the center column stays free for the permute fence
set fence_side [permute_fence_side]
odb::dbDoubleProperty_create $block permute_fence_side $fence_side
set center_gap [expr {max($::env(MACRO_CENTER_GAP_UM), $fence_side / 2 + $::env(MACRO_ROWS_HALO_X))}]

# coefficient buffer, north edge east of center, pins west toward the cavlc unit
set coef [find_macro fakeram7_64x256 {*u_coef*}]
lassign [macro_size $coef] coef_width coef_height
place_at $coef [on_sites [expr {$core_center + $center_gap}]] [on_rows [expr {$core_top - $coef_height}]] R0

# data memory, south edge west of center, pins east toward the load and store path
set dmem [find_macro fakeram_256x128 {*u_dmem*}]
lassign [macro_size $dmem] dmem_width dmem_height
place_at $dmem [on_sites [expr {$core_center - $center_gap - $dmem_width}] floor] $core_bottom R180
