# =============================================================================
# tile_clock_repair.tcl
# Port budgets on the built tree, then setup and hold repair
# =============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# The platform estimates clock wires at 51 ohm/um, about the M2 value. The
# tree runs on M4 to M7, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The builder leaves the far stations of the edge strips late and slow, so
# the tree is evened out before the data paths are repaired, where the
# router offers a pass for it.
if {[env_var_exists_and_non_empty CLOCK_TREE_TUNE_TCL]} {
  source $::env(CLOCK_TREE_TUNE_TCL)
}
estimate_parasitics -placement
source $::env(CLOCK_BALANCE_TCL)
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair at both corners
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
