# =============================================================================
# lane_abstract.tcl
# Lane LEF and timing view for one corner
# =============================================================================

set corner  $::env(ABSTRACT_CORNER)
set stage   $::env(ABSTRACT_STAGE)
set results $::env(RESULTS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$stage.odb

# The view constraints leave out the ports' driving cells, which the view
# writer would add to every arc of the lane, clock port included.
read_sdc $::env(ABSTRACT_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
write_timing_model $results/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
}
