# =============================================================================
# tile_route_layers.tcl
# Global-route capacity of the tile's layers
# =============================================================================

# M2 keeps the platform's reserve for pin access in the dense strips. M3 to
# M5 take the lane's reserve, with which the lane routed clean. M6 and M7
# carry no cell pin at the top and cross the lanes between the supply straps,
# which the router already counts as blockages.
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
