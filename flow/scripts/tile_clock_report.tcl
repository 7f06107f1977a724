# =============================================================================
# tile_clock_report.tcl
# Skew, insertion delay and clock-pin slew of the tile
# =============================================================================

# The saved constraints name the slow libraries in set_driving_cell, which
# the typical session does not read, so the project constraints are read.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if {$::env(REPORT_STAGE) eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# The key-stream outputs with their clock path, against the 470 ps budget
report_checks -path_delay max -to [get_ports ks_out_*] -format full_clock_expanded

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Clock pins above the ASAP7 slew limit of 60 ps, which applies at the
# typical corner
set_max_transition 60 -clock_path [all_clocks]
report_check_types -max_slew -violators
report_check_types -max_slew -max_capacitance -max_fanout
