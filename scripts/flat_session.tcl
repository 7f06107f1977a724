# =============================================================================
# flat_session.tcl
# Tile with routed lanes timed flat, one mode and corner
# =============================================================================

source [file join [file dirname [info script]] timing_dump.tcl]

set out       $::env(FLAT_OUT)
set instances $::env(LANE_INSTANCES)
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
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design -hier ntt_tile
source $::env(TIMER_TCL)

read_spef $::env(TILE_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(LANE_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
regexp {(\d+) unannotated} $annotation -> unannotated
regexp {(\d+) partially} $annotation -> partially

# The constraints come after the parasitics, so that the port budgets count
# from the extracted clock arrival. The top file is read again because the
# timer loses a port load that is set after the parasitics.
set ::clock_tree_built 1
budget_reference::install $instances
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(TILE_SPEF)
set references [budget_reference::summary]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

with_output_to_variable setup_wns {report_worst_slack -max -digits 3}
with_output_to_variable hold_wns  {report_worst_slack -min -digits 3}
with_output_to_variable setup_tns {report_tns -max -digits 3}
with_output_to_variable hold_tns  {report_tns -min -digits 3}

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full -digits 2 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full -digits 2 > $out/hold.rpt

# Paths from or to the tile's ports
set inputs [all_inputs -no_clocks]
foreach {side delay} {setup max hold min} {
  report_checks -path_delay $delay -from $inputs -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full -digits 2 > $out/${side}_ports.rpt
  report_checks -path_delay $delay -to [all_outputs] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full -digits 2 >> $out/${side}_ports.rpt
}

# Paths through the lane pins
set lane_pins {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    if {[lindex [split [get_full_name $pin] /] end] ni $::env(LANE_CLOCK_PORTS)} {
      lappend lane_pins $pin
    }
  }
}
report_checks -path_delay max -through $lane_pins -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full -digits 2 > $out/setup_lanes.rpt
report_checks -path_delay min -through $lane_pins -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full -digits 2 > $out/hold_lanes.rpt

# Register-to-register paths inside each lane
set groups {}
foreach instance $instances {
  lappend groups $instance "$instance/*"
}
write_inner_paths $out/inner.tsv $groups

# -----------------------------------------------------------------------------
# Clocks and lane pins
# -----------------------------------------------------------------------------

write_clock_pins $out/clock_pins.tsv $instances top
write_lane_pins $out/lane_pins.tsv $instances $::env(LANE_CLOCK_PORTS)

# Paths between registers and macros, and paths from or to the tile's ports
set macros     [get_cells -hierarchical -quiet -filter "is_memory == 1"]
set from_pins  [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $macros -filter "is_clock == 1"]]
set to_pins    [concat [all_registers -data_pins] \
                  [get_pins -quiet -of_objects $macros -filter "direction == input && is_clock == 0"]]
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -from $from_pins -to $to_pins -group_path_count 1 -sort_by_slack]
  set internal_wns($delay) [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
  set ends [concat [find_timing_paths -path_delay $delay -from $inputs -group_path_count 1 -sort_by_slack] \
                   [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1 -sort_by_slack]]
  set port_wns($delay) "none"
  foreach end $ends {
    set slack [get_property $end slack]
    if {$port_wns($delay) eq "none" || $slack < $port_wns($delay)} {
      set port_wns($delay) $slack
    }
  }
}

write_summary $out/summary.txt [list \
  mode      $::env(FLAT_MODE) \
  corner    $::env(FLAT_CORNER) \
  sdc       $::env(FLAT_SDC) \
  setup_wns [first_value $setup_wns] \
  hold_wns  [first_value $hold_wns] \
  setup_tns [first_value $setup_tns] \
  hold_tns  [first_value $hold_tns] \
  internal_setup_wns $internal_wns(max) \
  internal_hold_wns  $internal_wns(min) \
  port_setup_wns     $port_wns(max) \
  port_hold_wns      $port_wns(min) \
  drivers_without_parasitics [expr {[info exists unannotated] ? $unannotated : "none"}] \
  drivers_partly_without     [expr {[info exists partially] ? $partially : "none"}] \
  {*}$references]
