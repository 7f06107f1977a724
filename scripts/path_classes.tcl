# =============================================================================
# path_classes.tcl
# Worst flat paths by class, bank hops and station segments
# =============================================================================

source [file join [file dirname [info script]] timing_dump.tcl]

set out       $::env(PATHS_OUT)
set instances $::env(LANE_INSTANCES)
set delay     [expr {$::env(PATHS_CORNER) eq "fast" ? "min" : "max"}]
set count     $::env(PATHS_COUNT)
set_thread_count 4

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The design is read as in the flat timing session, so that both give the
# same slack.
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design -hier ntt_tile

read_spef $::env(TILE_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(LANE_SPEF)
}

set ::clock_tree_built 1
budget_reference::install $instances
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(TILE_SPEF)
set references [budget_reference::summary]

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# Unread outputs (spare full-adder carries, unused bank bits) have no net in
# the SPEF and are harmless. An unannotated driver with a load is not.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded      {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr unannotated
  set loads 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
    if {[get_property $pin direction] eq "input"} {
      incr loads
    }
  }
  if {$loads} {
    lappend loaded $name
  }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partially]} {
  set partially "unread"
}
set handle [open $out/unannotated.txt w]
puts $handle [join $loaded "\n"]
close $handle

# -----------------------------------------------------------------------------
# Domains
# -----------------------------------------------------------------------------

set lane_cells [dict create]
set top_cells  {}
foreach instance $instances {
  dict set lane_cells $instance {}
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^([^/]+)/} $name -> head] && [dict exists $lane_cells $head]} {
    dict lappend lane_cells $head $cell
  } elseif {[get_property $cell ref_name] ne "ntt_lane"} {
    lappend top_cells $cell
  }
}

# The session's own side, unless the arguments name one
proc report_into {file_name title args} {
  global delay
  if {"-path_delay" ni $args} {
    set args [linsert $args 0 -path_delay $delay]
  }
  with_output_to_variable text {report_checks {*}$args \
                                  -format full -fields {input_pins slew cap fanout} -digits 2}
  set handle [open $file_name a]
  puts $handle "### $title"
  puts $handle $text
  close $handle
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

foreach class {lane top through port_setup port_hold} {
  file delete $out/$class.rpt
}
set most [list -group_path_count $count -endpoint_path_count 1]

# Inside a lane
foreach instance $instances {
  set cells [dict get $lane_cells $instance]
  report_into $out/lane.rpt $instance -from $cells -to $cells {*}$most
}

# Inside the top
report_into $out/top.rpt top -from $top_cells -to $top_cells {*}$most

# Through lane pins, from a lane to the top, the top to a lane or lane to lane
set all_lanes [concat {*}[dict values $lane_cells]]
report_into $out/through.rpt "lanes to top" -from $all_lanes -to $top_cells {*}$most
report_into $out/through.rpt "top to lanes" -from $top_cells -to $all_lanes {*}$most
foreach instance $instances {
  set others {}
  foreach other $instances {
    if {$other ne $instance} {
      lappend others {*}[dict get $lane_cells $other]
    }
  }
  report_into $out/through.rpt "$instance to other lanes" -from [dict get $lane_cells $instance] \
    -to $others {*}$most
}

# Tile ports at either end, setup and hold at every corner
foreach {side path_delay} {setup max hold min} {
  report_into $out/port_$side.rpt "from inputs" -path_delay $path_delay -from [all_inputs -no_clocks] {*}$most
  report_into $out/port_$side.rpt "to outputs" -path_delay $path_delay -to [all_outputs] {*}$most
}

# -----------------------------------------------------------------------------
# Bank hops
# -----------------------------------------------------------------------------

# The crossbar station's registers are split by the lane that they feed,
# 56 data bits and a valid each.
set station [dict create]
foreach cell [get_cells {u_crossbar.rx_*}] {
  set name [get_full_name $cell]
  if {[regexp {rx_data\[(\d+)\]} $name -> bit]} {
    dict lappend station u_lane[expr {$bit / 56}] $cell
  } elseif {[regexp {rx_valid\[(\d+)\]} $name -> lane]} {
    dict lappend station u_lane$lane $cell
  }
}

file delete $out/hops.rpt
foreach instance $instances {
  set pair_out    [get_cells $instance/u_pair_buffer.out_*]
  set transmit    [get_cells [list $instance/u_exchange.tx_data* $instance/u_exchange.tx_valid*]]
  set receive     [get_cells [list $instance/u_exchange.rx_data_q* $instance/u_exchange.rx_valid_q*]]
  set bank_write  [get_cells [list $instance/u_exchange.write_data* $instance/u_exchange.write_a* \
                                   $instance/u_exchange.write_b*]]
  set banks       [get_cells [list $instance/u_bank_a.u_ram $instance/u_bank_b.u_ram]]
  report_into $out/hops.rpt "pair_transmit $instance $instance" -from $pair_out -to $transmit
  foreach destination $instances {
    report_into $out/hops.rpt "transmit_crossbar $instance $destination" -from $transmit \
      -to [dict get $station $destination]
  }
  report_into $out/hops.rpt "crossbar_receive $instance $instance" \
    -from [get_cells {u_crossbar.rx_*}] -to $receive
  report_into $out/hops.rpt "receive_write $instance $instance" -from $receive -to $bank_write
  report_into $out/hops.rpt "write_sram $instance $instance" -from $bank_write -to $banks
}

# -----------------------------------------------------------------------------
# Station segments
# -----------------------------------------------------------------------------

file delete $out/segments.rpt
set west_station [get_cells {u_key_stream.west_*}]
set east_station [get_cells {u_key_stream.ks_out_*}]
report_into $out/segments.rpt "key_in top" -from [get_ports ks_in_*] -to $west_station
report_into $out/segments.rpt "key_hop top" -from $west_station -to $east_station
report_into $out/segments.rpt "key_out top" -from $east_station -to [get_ports ks_out_*]

report_into $out/segments.rpt "coef_in top" -from [get_ports -filter "direction == input" coef_*]
report_into $out/segments.rpt "coef_out top" -to [get_ports -filter "direction == output" coef_*]
foreach instance $instances {
  report_into $out/segments.rpt "feed $instance" -from $top_cells -through [get_pins $instance/feed_data*] \
    -to [dict get $lane_cells $instance]
  report_into $out/segments.rpt "collect $instance" -from [dict get $lane_cells $instance] \
    -through [get_pins $instance/tx_data*] -to [get_cells u_output_station.*]
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

write_summary $out/summary.txt [list \
  mode        $::env(PATHS_MODE) \
  corner      $::env(PATHS_CORNER) \
  sdc         $::env(PATHS_SDC) \
  path_delay  $delay \
  lanes       $instances \
  lane_cells  [llength $all_lanes] \
  top_cells   [llength $top_cells] \
  unannotated_drivers        $unannotated \
  unannotated_with_loads     [llength $loaded] \
  partially_annotated        $partially \
  {*}$references]
