# =============================================================================
# ntt_lane_shift.sdc
# Lane partition scan shift mode
# =============================================================================

set core_period      10000
set scan_enable_held 1

source [file join [file dirname [info script]] ntt_lane.sdc]
