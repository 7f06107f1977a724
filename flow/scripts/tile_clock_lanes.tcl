# =============================================================================
# tile_clock_lanes.tcl
# Lane clock pins delayed to the top's mean arrival
# =============================================================================

# The tree builder balances the top's registers against the latest register
# of each lane, which the view's clock tree path arcs give, so the top ends
# up later than the mean of the lanes' registers. Buffers ahead of each lane
# clock pin close that gap at the slow corner, where the lane's mean
# register latency comes from its views session.
set lane_delay_cell  BUFx4f_ASAP7_75t_L
set lane_delay_limit 6
set lane_scene       slow

set latency_file [open $::env(LANE_CLOCK_FILE)]
if {![regexp {mean_register_latency_ps ([0-9.]+)} [read $latency_file] -> lane_latency]} {
  error "tile_clock_lanes: no mean register latency in $::env(LANE_CLOCK_FILE)"
}
close $latency_file

proc rising_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "tile_clock_lanes: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc top_mean {scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set total [expr {$total + [rising_arrival $pin $scene]}]
    incr count
  }
  return [expr {$total / $count}]
}

set lane_pins {}
foreach inst [get_cells -filter "ref_name == ntt_lane" *] {
  lappend lane_pins [get_pins [get_full_name $inst]/clk_core]
}

set top_latency [top_mean $lane_scene]
puts [format "Lane clocks: top mean %.1f ps, lane registers %.1f ps after their pin, at %s" \
        $top_latency $lane_latency $lane_scene]

# Buffers are added while the lane registers stay more than half a buffer
# early, since one buffer moves a lane by 12 to 16 ps.
set lane_delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                      BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc lane_early_by {pin top_latency lane_latency scene} {
  estimate_parasitics -placement
  expr {$top_latency - [rising_arrival $pin $scene] - $lane_latency}
}

proc pin_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  sta::sta_to_db_inst [get_cells -of_objects $driver]
}

foreach pin $lane_pins {
  set name  [get_full_name $pin]
  set label [string map {/ _} $name]
  set early_by [lane_early_by $pin $top_latency $lane_latency $lane_scene]
  set added {}
  while {$early_by > $lane_delay_limit && [llength $added] < 6} {
    insert_buffer -buffer_cell $lane_delay_cell -load_pins $pin \
      -buffer_name ${label}_delay -net_name ${label}_delay
    lappend added [pin_driver $pin]
    set early_by [lane_early_by $pin $top_latency $lane_latency $lane_scene]
  }
  # Each buffer in turn takes the size that leaves the lane closest to the
  # top's mean, twice over the chain.
  set best_gap [expr {abs($early_by)}]
  for {set round 0} {$round < 2} {incr round} {
    foreach inst $added {
      set best_size [[$inst getMaster] getName]
      foreach size $lane_delay_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        set gap [expr {abs([lane_early_by $pin $top_latency $lane_latency $lane_scene])}]
        if {$gap < $best_gap} {
          set best_size $size
          set best_gap  $gap
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best_size]
    }
  }
  set early_by [lane_early_by $pin $top_latency $lane_latency $lane_scene]
  set sizes [lmap inst $added {[$inst getMaster] getName}]
  puts [format "Lane clocks: %-18s %d buffers (%s), lane registers %.1f ps before the top's mean" \
          $name [llength $added] [join $sizes " "] $early_by]
}
