source $::env(FLOW_DIR)/util.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# channel keep-outs
# The placer would fill the pin channels between paired macros with logic, and their mouths
# would then overflow in routing. Global placement counts a placement blockage as fixed area
# inside every region, which breaks the permute fence (GPL-0305), so each channel is an empty
# exclusive region until global placement ends and a soft blockage from then on.
set channels [odb::dbRegion_create $block channels]
$channels setRegionType EXCLUSIVE
proc channel {first second} {
  set left [$first getBBox]
  set right [$second getBBox]
  odb::dbBox_create [[ord::get_db_block] findRegion channels] [$left xMax] [$left yMin] [$right xMin] [$left yMax]
  utl::info FLW 902 "channel keep-out between [$first getName] and [$second getName]"
}
channel [find_macro fakeram_256x128 {*g_ref\[0\]*}] [find_macro fakeram_256x128 {*g_ref\[1\]*}]
channel [find_macro fakeram_256x64 {*g_imem\[0\]*}] [find_macro fakeram_256x64 {*g_imem\[1\]*}]

# permute fence at the center
set members [permute_cells]
if {[llength $members]} {
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set side [[odb::dbDoubleProperty_find $block permute_fence_side] getValue]
  set columns [expr {round($side * $dbu / $site_width / 2)}]
  set rows [expr {round($side * $dbu / $row_height / 2)}]
  set center_x [expr {[$core xMin] + ([$core dx] / $site_width / 2) * $site_width}]
  set center_y [expr {[$core yMin] + ([$core dy] / $row_height / 2) * $row_height}]
  set region [odb::dbRegion_create $block permute]
  $region setRegionType $::env(PERMUTE_FENCE_TYPE)
  odb::dbBox_create $region [expr {$center_x - $columns * $site_width}] [expr {$center_y - $rows * $row_height}] \
    [expr {$center_x + $columns * $site_width}] [expr {$center_y + $rows * $row_height}]
  set group [odb::dbGroup_create $region permute]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 903 "permute fence [format %.3f $side] um square holds [llength $members] cells"
} else {
  utl::warn FLW 904 "no cell matches $::env(PERMUTE_PATTERN), so the permute unit has no fence"
}
