# =============================================================================
# eco_hold.tcl
# Hold repair of the ECO stage on the router
# =============================================================================

# The router's hold repair also pads ends that already meet the margin
# unless -hold_missed_only is given: on the tile it added 954 buffers for
# 6 failing ends. Its sizing may spend setup slack down to the setup margin,
# which on the lane took a scan input path from 26 to 12 ps at sign-off.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_missed_only -verbose
