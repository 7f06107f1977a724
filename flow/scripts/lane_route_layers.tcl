# =============================================================================
# lane_route_layers.tcl
# Global route capacity of the lane
# =============================================================================

# The stock reserve of 25% left a few gcell edges of M2 over capacity at the
# mouth of the channel west of u_bank_b and in the strip above the SRAM row,
# which detailed routing then finished clean. M2 keeps no reserve and the
# layers above 15%, so that global routing ends with no overflow.
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M3-M5 0.15
