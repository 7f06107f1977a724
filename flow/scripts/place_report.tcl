# =============================================================================
# place_report.tcl
# Placed timing, area and trial route of a level
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# The worst slack is taken over both corners, setup at the slow one and
# hold at the fast one, and the paths of each are listed by corner.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow

# Register to register within each clock, which leaves out the port
# budgets, the free scan enable and the crossings between the clocks.
foreach clock [all_clocks] {
  set registers [all_registers -clock $clock -edge_triggered -cells]
  report_checks -path_delay max -scenes slow -format end -group_path_count 3 \
    -from $registers -to $registers
}

report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

report_check_types -max_slew -max_capacitance -max_fanout -violators

# -----------------------------------------------------------------------------
# Area
# -----------------------------------------------------------------------------

report_design_area
report_cell_usage

# Standard cells of each threshold voltage, by count and by area
set vt_cells [dict create]
set vt_area  [dict create]
set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    continue
  }
  dict incr vt_cells ${vt}VT
  dict incr vt_area  ${vt}VT [expr {[$master getWidth] * [$master getHeight]}]
}
set total_cells [tcl::mathop::+ {*}[dict values $vt_cells]]
set total_area  [tcl::mathop::+ {*}[dict values $vt_area]]
puts "Threshold voltage     cells   share   area (um2)   share"
dict for {vt count} $vt_cells {
  set area [dict get $vt_area $vt]
  puts [format "%-16s %10d %6.1f%% %12.1f %6.1f%%" $vt $count [expr {100.0 * $count / $total_cells}] \
          [expr {double($area) / $dbu / $dbu}] [expr {100.0 * $area / $total_area}]]
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Trial route
# -----------------------------------------------------------------------------

# A global route of the placed cells shows the congestion. It is not kept.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_congestion.rpt
