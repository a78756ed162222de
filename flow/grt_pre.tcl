# tree nets above the leaves route on M5 to M7, as their estimate assumed; leaf nets keep the signal layers
set_routing_layers -clock M5-M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# per-layer adjustments over the platform's 0.25, as pairs of layer and fraction
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# permute cells join the fence and take no padding before the legalizations after repair
source $::env(FLOW_DIR)/fence_members.tcl

# Design repair keeps 20% of the slew limit in reserve, because a scan_en branch that met
# 320 ps at this estimate reached 355 ps once routed (r9n).
set ::env(SLEW_MARGIN) 20
