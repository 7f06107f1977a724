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
read_spef $::env(VIEW_SPEF)

report_clock_latency -digits 1

# Mean register latency, which the tile's tree aims the top's registers at.
# The view's clock tree path arcs give the earliest and latest register, and
# the tree builder balances against the latest.
set latency_sum   0.0
set latency_count 0
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set latency_sum [expr {$latency_sum + ($early + $late) / 2.0}]
    incr latency_count
  }
}
set latency_file [open $results/$::env(DESIGN_NAME)_${corner}_clock.txt w]
puts $latency_file [format "mean_register_latency_ps %.2f registers %d" \
                      [expr {$latency_sum / $latency_count}] $latency_count]
close $latency_file

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
write_timing_model $results/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
}
