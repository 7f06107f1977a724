# =============================================================================
# ntt_lane_func.sdc
# Lane partition functional mode
# =============================================================================

set scan_enable_held 0

source [file join [file dirname [info script]] ntt_lane.sdc]
