# ====================================================================
# pre_global_route.tcl
# Both modes and layer capacity for global routing
# ====================================================================

# Repairs on the global routes time both modes, as after the tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
