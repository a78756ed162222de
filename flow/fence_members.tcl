# Buffers that the placer and the resizer add inside the permute unit join no group, so
# they are put in the fence before each legalization.
source $::env(FLOW_DIR)/util.tcl
set region [[ord::get_db_block] findRegion permute]
if {$region ne "NULL"} {
  set group [[ord::get_db_block] findGroup permute]
  set added 0
  foreach inst [permute_cells] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  utl::info FLW 905 "$added new permute cells join the fence"
}

# The fence is sized by its own density, so its cells take no placement padding.
set_placement_padding -instances [get_cells -quiet $::env(PERMUTE_PATTERN)] -left 0 -right 0
