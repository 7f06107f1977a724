# =============================================================================
# lane_views.tcl
# Routed lane LEF and timing view for one corner
# =============================================================================

set corner  $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb

# The view constraints leave out the ports' driving cells, which the view
# writer would add to every arc of the lane, clock port included.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/6_final.spef

report_clock_latency -digits 1

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
write_timing_model $results/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
}
