# =============================================================================
# ntt_lane_view.sdc
# Lane partition constraints for timing views
# =============================================================================

set timing_view 1

source [file join [file dirname [info script]] ntt_lane.sdc]
