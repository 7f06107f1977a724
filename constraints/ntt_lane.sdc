# =============================================================================
# ntt_lane.sdc
# Lane partition constraints
# =============================================================================

if {![info exists core_period]} {
  set core_period 937.5
}

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The banks have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The sign-off modes hold the scan enable at their own value. The flow leaves
# it free so that the shift paths get hold repair.
if {[info exists scan_enable_held]} {
  set_case_analysis $scan_enable_held [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# Timing views are written without the driving cell, because the view writer
# would add its delay to every arc of the lane.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Lane ports
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk_core]
set scan_inputs [get_ports scan_in*]
set lane_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $scan_inputs} {
    lappend lane_inputs $port
  }
}

set_input_delay  {*}$core_edge -max [expr {0.55 * $core_period}] $lane_inputs
set_input_delay  {*}$core_edge -min 0                            $lane_inputs

# A scan input feeds the first register of its chain alone, so the tile may
# take three quarters of the period to bring it from its far ports.
set_input_delay  {*}$core_edge -max [expr {0.75 * $core_period}] $scan_inputs
set_input_delay  {*}$core_edge -min 0                            $scan_inputs
set_output_delay {*}$core_edge -max [expr {0.75 * $core_period}] [all_outputs]
set_output_delay {*}$core_edge -min 0                            [all_outputs]

unset -nocomplain core_period scan_enable_held timing_view
