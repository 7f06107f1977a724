# =============================================================================
# clock_tree.tcl
# Router's own pass that evens out a built tree
# =============================================================================

repair_clock_tree -no_timing -judge_by skew -max_skew $::env(CLOCK_MAX_SKEW) \
  -max_slew $::env(CLOCK_MAX_SLEW) -rounds 4 -more_rounds
