# =============================================================================
# tile_clock_repair.tcl
# Tree finished, port budgets on it, then setup and hold repair
# =============================================================================

# The platform estimates clock wires at 51 ohm/um, about the M2 value. The
# tree runs on M4 to M7, so it is estimated on M5 (19 ohm/um).
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The builder leaves the far stations of the edge strips late and slow, so
# the tree is evened out before the data paths are repaired, where the
# router offers a pass for it.
if {[env_var_exists_and_non_empty CLOCK_TREE_TUNE_TCL]} {
  source $::env(CLOCK_TREE_TUNE_TCL)
}
estimate_parasitics -placement
source $::env(CLOCK_LANES_TCL)
estimate_parasitics -placement
source $::env(CLOCK_BALANCE_TCL)
detailed_placement
estimate_parasitics -placement
if {[env_var_exists_and_non_empty SCAN_RESTITCH_TCL]} {
  source $::env(SCAN_RESTITCH_TCL)
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read and keep. They are read
# once the tree is finished and its wires are estimated: read on the tree
# as built and unloaded, they took a register that the finished tree
# clocked early, and hold repair padded the input ports for it.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# With HOLD_PORTS_AT_ECO set, the paths from the functional input ports
# are left to the ECO stage, which repairs them on sign-off's extraction.
# Their registers are clocked early, and the estimate here reads their hold
# 10 to 25 ps worse than that extraction. Setup repair pads hold as well,
# so the exception stands over both repairs.
set held_ports {}
if {[env_var_equals HOLD_PORTS_AT_ECO 1]} {
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]] && ![string match rst_* [get_name $port]]} {
      lappend held_ports $port
    }
  }
  set_false_path -hold -from $held_ports
}

# Repair at both corners, setup first. Hold repair then may take the kit's
# delay cells, which the platform bars with the other fractional drives:
# one of them stands in for two to four buffers on a port or scan path.
# Setup repair is kept from them, since it sized buffers down to them.
repair_timing_helper -setup
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper -hold
if {[llength $held_ports] > 0} {
  unset_path_exceptions -hold -from $held_ports
}
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
