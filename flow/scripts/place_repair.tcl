# =============================================================================
# place_repair.tcl
# Setup repair on the detailed placement
# =============================================================================

# The stock flow repairs setup only before placement, with no wires, so the
# placed paths are repaired here and the new cells legalized again. The
# barred cells are not kept in the database and must be named again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
