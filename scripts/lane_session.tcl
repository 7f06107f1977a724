# =============================================================================
# lane_session.tcl
# Routed lane timed alone, one corner
# =============================================================================

source [file join [file dirname [info script]] timing_dump.tcl]

set out $::env(LANE_OUT)
set_thread_count 4

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# OpenROAD links only with the LEFs, which sta has no command for.
if {[info commands read_lef] ne ""} {
  foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(LANE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
link_design ntt_lane
source $::env(TIMER_TCL)
read_spef $::env(LANE_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(LANE_MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(LANE_SPEF)

# -----------------------------------------------------------------------------
# Slack and clocks
# -----------------------------------------------------------------------------

with_output_to_variable setup_wns {report_worst_slack -max -digits 3}
with_output_to_variable hold_wns  {report_worst_slack -min -digits 3}

write_inner_paths $out/inner.tsv {lane *}
write_clock_pins $out/clock_pins.tsv {} lane

write_summary $out/summary.txt [list \
  corner    $::env(LANE_CORNER) \
  sdc       $::env(LANE_MODE_SDC) \
  setup_wns [first_value $setup_wns] \
  hold_wns  [first_value $hold_wns]]
