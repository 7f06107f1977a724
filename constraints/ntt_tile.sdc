# =============================================================================
# ntt_tile.sdc
# Tile top-level constraints
# =============================================================================

if {![info exists core_period]} {
  set core_period 937.5
}
if {![info exists fabric_period]} {
  set fabric_period 2000
}
if {![info exists fabric_setup_uncertainty]} {
  set fabric_setup_uncertainty 60
}

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# -----------------------------------------------------------------------------
# Fabric clock
# -----------------------------------------------------------------------------

create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks clk_fabric]
set_clock_uncertainty -hold  8                         [get_clocks clk_fabric]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# While the chains shift, every port takes half the shift period.
if {[info exists scan_enable_held] && $scan_enable_held} {
  set coef_input       [expr {0.5 * $core_period}]
  set coef_output      [expr {0.5 * $core_period}]
  set ks_input         [expr {0.5 * $core_period}]
  set ks_output        [expr {0.5 * $core_period}]
  set ahb_input        [expr {0.5 * $fabric_period}]
  set ahb_output       [expr {0.5 * $fabric_period}]
} else {
  set coef_input       375
  set coef_output      375
  set ks_input         515
  set ks_output        470
  set ahb_input        900
  set ahb_output       900
}

# Scan ports are held still in functional operation, so there they keep a
# quarter period, which bounds the wires from the south-edge ports to the
# chains in the far lanes. They take half the period while shifting.
if {[info exists scan_enable_held] && $scan_enable_held} {
  set scan_share 0.5
} else {
  set scan_share 0.25
}
set core_scan_budget   [expr {$scan_share * $core_period}]
set fabric_scan_budget [expr {$scan_share * $fabric_period}]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 107} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# Coefficient ports
set coef_inputs  [get_ports -filter "direction == input"  coef_*]
set coef_outputs [get_ports -filter "direction == output" coef_*]
set_input_delay  {*}$core_edge -max $coef_input  $coef_inputs
set_input_delay  {*}$core_edge -min 0            $coef_inputs
set_output_delay {*}$core_edge -max $coef_output $coef_outputs
set_output_delay {*}$core_edge -min 0            $coef_outputs

# Key stream
set_input_delay  {*}$core_edge -max $ks_input  [get_ports ks_in_*]
set_input_delay  {*}$core_edge -min 0          [get_ports ks_in_*]
set_output_delay {*}$core_edge -max $ks_output [get_ports ks_out_*]
set_output_delay {*}$core_edge -min 0          [get_ports ks_out_*]

# AHB-Lite slave and its reset
set ahb_inputs  [get_ports -filter "direction == input"  {ahb_* rst_fabric_n}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric_edge -max $ahb_input  $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0           $ahb_inputs
set_output_delay {*}$fabric_edge -max $ahb_output $ahb_outputs
set_output_delay {*}$fabric_edge -min 0           $ahb_outputs

# Scan
set_input_delay  {*}$core_edge   -max $core_scan_budget   [concat $core_scan_in [get_ports scan_en]]
set_input_delay  {*}$core_edge   -min 0                   [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_edge   -max $core_scan_budget   $core_scan_out
set_output_delay {*}$core_edge   -min 0                   $core_scan_out
set_input_delay  {*}$fabric_edge -max $fabric_scan_budget [get_ports {scan_in[107]}]
set_input_delay  {*}$fabric_edge -min 0                   [get_ports {scan_in[107]}]
set_output_delay {*}$fabric_edge -max $fabric_scan_budget [get_ports {scan_out[107]}]
set_output_delay {*}$fabric_edge -min 0                   [get_ports {scan_out[107]}]

# The flow times the free scan enable against the core clock. Its paths into
# the fabric chain and clock gates are left to the shift mode, which holds it.
if {![info exists scan_enable_held]} {
  set_false_path -from [get_ports scan_en] -to [get_clocks clk_fabric]

  # The scan enable changes only while the clocks run at the 10 ns shift
  # period, so its setup gets the core cycles that fit in one shift period,
  # and its hold check stays on the launch edge.
  set shift_cycles [expr {int(10000 / $core_period)}]
  set_multicycle_path -setup $shift_cycles              -from [get_ports scan_en]
  set_multicycle_path -hold  [expr {$shift_cycles - 1}] -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# The core reset is asynchronous and reaches only its two synchronizers, so it
# is bounded to one core period and has no hold check.
set_max_delay  $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold                               -from [get_ports rst_core_n]

# The handshake request and acknowledge enter the first stages of their
# synchronizers, which take no hold check. The bound keeps each toggle within
# one core period of its launch.
set request_sync     [get_pins u_registers.u_request_sync.stage1*/D]
set acknowledge_sync [get_pins u_ahb_slave.u_acknowledge_sync.stage1*/D]
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to $request_sync
set_false_path -hold                               -from [get_clocks clk_fabric] -to $request_sync
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk_core]   -to $acknowledge_sync
set_false_path -hold                               -from [get_clocks clk_core]   -to $acknowledge_sync

# The transfer held in the slave stays still from before the request rises
# until the acknowledge returns, and the read data stays still from before
# the acknowledge rises until the slave has taken it. Neither is loaded in a
# reset of its own domain, so both also stay still through a reset of either
# domain that leaves the handshake open. Both are bounded like the
# synchronizers that qualify them and take no hold check.
set held_transfer [get_cells {u_ahb_slave.request_index* u_ahb_slave.request_write* u_ahb_slave.request_data*}]
set held_read     [get_cells u_registers.read_data*]
set_max_delay  $core_period -ignore_clock_latency -from $held_transfer -to [get_clocks clk_core]
set_false_path -hold                               -from $held_transfer -to [get_clocks clk_core]
set_max_delay  $core_period -ignore_clock_latency -from $held_read     -to [get_clocks clk_fabric]
set_false_path -hold                               -from $held_read     -to [get_clocks clk_fabric]

unset -nocomplain core_period fabric_period fabric_setup_uncertainty scan_enable_held scan_share
