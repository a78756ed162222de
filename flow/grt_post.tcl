# Setup repair on the global routes can leave a net over the slew limit that design repair had
# met (a scan_en branch of 99 loads at 403 ps in the first release 1.2 layout), so design repair
# runs once more before detailed routing. Global routes read the long scan_en branches short:
# 208 ps at the estimate came to 322 ps on a branch of 92 loads and 196 um, so this pass keeps
# half of the limit in reserve.
set ::env(SLEW_MARGIN) 50
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
source $::env(FLOW_DIR)/fence_members.tcl
detailed_placement
global_route -end_incremental

# The resizing of that pass shortened hold paths into the SRAM pins that the hold repair before
# it had met (-5.88 ps at the fast corner in the fourth layout), so hold is repaired again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold
source $::env(FLOW_DIR)/fence_members.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
