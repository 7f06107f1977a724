# =============================================================================
# handoff_corner.tcl
# Hand-off parasitics and timing view of one corner
# =============================================================================

set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
set out    $::env(HANDOFF_OUT)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The parasitics are extracted from the DEF by the open extractor with the
# kit's cut resistances, as sign-off extracts them: the router's own
# extraction read 9% more wire capacitance on the lane. The kit's rules hold
# one process model, so the three corners carry the same values.
source $::env(PLATFORM_DIR)/setRC.tcl
file copy -force $::env(HANDOFF_SPEF_IN) $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

# The view constraints name no driving cell, because the view writer would
# add its delay to every arc of the level, clock ports included.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]

set_clock_latency -source 0 [all_clocks]
write_timing_model $out/${design}_$corner.lib
