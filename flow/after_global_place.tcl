# channel keep-outs become soft blockages, which take buffers and repair cells
set block [ord::get_db_block]
set channels [$block findRegion channels]
if {$channels ne "NULL"} {
  foreach box [$channels getBoundaries] {
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $blockage setSoft
  }
  odb::dbRegion_destroy $channels
}

# the placer's buffers join the supplies
global_connect

source $::env(FLOW_DIR)/place_checks.tcl
