# =============================================================================
# tile_clock_lanes.tcl
# Sink groups and lane clock pins balanced over the corners
# =============================================================================

# Each group of the trunk (tile_clock_trunk.tcl) and each lane clock pin
# gets buffers ahead of its root until its registers meet one aim at both
# corners of the session. The aim is the latest group as built. Groups of
# input-port registers aim CLOCK_PORT_EARLY of the aim earlier, so that
# the port's early launch from the reference register clears their late
# capture. A lane's registers lie its view's mean register latency after
# its clock pin, at each corner.
set ::clock_trim_cell  BUFx4f_ASAP7_75t_L
set ::clock_trim_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                        BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::clock_trim_limit 4
set scenes [lmap scene [sta::scenes] {$scene name}]
# CLOCK_PORT_EARLY is one share for every group of input-port registers,
# or a list of groups and their shares.
set early_shares $::env(CLOCK_PORT_EARLY)

proc rising_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "tile_clock_lanes: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  sta::sta_to_db_inst [get_cells -of_objects $driver]
}

# Clock pins of the registers below a buffer, through the tree and gates
proc registers_below {cell} {
  set registers {}
  set pending [list [get_pins -of_objects $cell -filter "direction == output"]]
  while {[llength $pending] > 0} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|ICG)} [get_property $load_cell ref_name]]} {
        lappend pending [get_pins -of_objects $load_cell -filter "direction == output"]
      } elseif {![get_property $load_cell is_macro]} {
        lappend registers $load
      }
    }
  }
  return $registers
}

# -----------------------------------------------------------------------------
# Lane delay below the clock pin, from the lane views
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set lane_views [file dirname $::env(LANE_CLOCK_FILE)]
set lane_below {}
foreach scene $scenes {
  set latency_file [open $lane_views/ntt_lane_${scene}_clock.txt]
  if {![regexp {mean_register_latency_ps ([0-9.]+)} [read $latency_file] -> latency]} {
    error "tile_clock_lanes: no mean register latency in $lane_views/ntt_lane_${scene}_clock.txt"
  }
  close $latency_file
  dict set lane_below $scene $latency
}

# -----------------------------------------------------------------------------
# Branches and their trimming
# -----------------------------------------------------------------------------

# A branch is a pin ahead of which buffers go, the mean delay from it to its
# registers at each corner, the share by which it aims early, and its
# register count.
proc branch_arrival {branch scene} {
  lassign $branch pin below
  expr {[rising_arrival $pin $scene] + [dict get $below $scene]}
}

# The gap of a branch at each corner: how much earlier its registers lie
# than its aim there
proc branch_gaps {branch aims} {
  lassign $branch pin below share
  dict map {scene aim} $aims {
    expr {$aim * (1.0 - $share) - [branch_arrival $branch $scene]}
  }
}

proc gap_cost {gaps} {
  set total 0.0
  dict for {scene gap} $gaps {
    set total [expr {$total + $gap * $gap}]
  }
  return $total
}

proc mean_gap {gaps} {
  expr {[tcl::mathop::+ {*}[dict values $gaps]] / [dict size $gaps]}
}

# Buffers ahead of a branch while it stays early on average, then each
# buffer in turn takes the size that leaves the gaps least, twice over the
# chain.
proc trim_branch {name branch aims} {
  lassign $branch pin
  set label [string map {/ _ . _ [ _ ] _} $name]
  estimate_parasitics -placement
  set gaps [branch_gaps $branch $aims]
  set added {}
  while {[mean_gap $gaps] > $::clock_trim_limit && [llength $added] < 8} {
    insert_buffer -buffer_cell $::clock_trim_cell -load_pins $pin \
      -buffer_name ${label}_delay -net_name ${label}_delay
    lappend added [pin_driver $pin]
    estimate_parasitics -placement
    set gaps [branch_gaps $branch $aims]
  }
  set best_cost [gap_cost $gaps]
  for {set round 0} {$round < 2} {incr round} {
    foreach inst $added {
      set best_size [[$inst getMaster] getName]
      foreach size $::clock_trim_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set cost [gap_cost [branch_gaps $branch $aims]]
        if {$cost < $best_cost} {
          set best_size $size
          set best_cost $cost
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best_size]
    }
  }
  estimate_parasitics -placement
  set gaps [branch_gaps $branch $aims]
  set sizes [lmap inst $added {[$inst getMaster] getName}]
  puts [format "Clock balance: %-32s %d buffers (%s), early by %s ps" $name [llength $added] \
          [join $sizes " "] [join [dict values [dict map {scene gap} $gaps {format %.1f $gap}]] " / "]]
}

# -----------------------------------------------------------------------------
# Leaves of the input-port groups
# -----------------------------------------------------------------------------

# The leaves of a group hang at different depths below its taps and
# branches. On the release 2.0 tile the leaves of the north input-port group
# spread over 40 ps at the slow corner, and the twelve registers of its
# nearest leaf, 20 ps before the next one, met the port registers' bound
# first, which kept the whole group from being clocked earlier. Each leaf of
# a group named in CLOCK_LEAF_TRIM is therefore brought to the group's latest
# leaf at both corners, before the groups are balanced against each other.
# A buffer ahead of a leaf adds 12 ps or more at the slow corner, more than
# most leaves lack, so a leaf first takes the size of its own that leaves the
# gaps least, and takes a delay buffer ahead of it only where that leaves it
# early by more than the trim limit, with both sizes then chosen together.
# No size may drive its registers' clock edge over CLOCK_LEAF_SLEW at the
# slow corner.
set ::leaf_trim_sizes  {BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set ::leaf_delay_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8}

# Mean rising arrival of a leaf's registers at each corner, from eight of
# them spread over its net (they lie within a few ps of each other), and the
# slowest clock edge among all of them
proc leaf_arrivals {registers} {
  estimate_parasitics -placement
  set step [expr {max(1, [llength $registers] / 8)}]
  set arrivals {}
  foreach scene $::scenes {
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
      set total [expr {$total + [rising_arrival [lindex $registers $index] $scene]}]
      incr count
    }
    dict set arrivals $scene [expr {$total / $count}]
  }
  set slew 0.0
  foreach register $registers {
    set slew [expr {max($slew, [get_property $register slew_max])}]
  }
  list $arrivals $slew
}

# Gaps of a leaf against the aims: how much earlier its registers lie
proc leaf_gaps {arrivals aims} {
  dict map {scene aim} $aims {
    expr {$aim - [dict get $arrivals $scene]}
  }
}

proc trim_leaf {leaf registers aims} {
  set inst [sta::sta_to_db_inst $leaf]
  set name [get_full_name $leaf]
  regexp {_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> flavor
  set choices [list [list [[$inst getMaster] getName] ""]]
  foreach size $::leaf_trim_sizes {
    lappend choices [list ${size}_$flavor ""]
  }
  lassign [try_leaf_choices $inst "" $choices $registers $aims] best_choice best_cost best_gaps
  set delay ""
  if {[mean_gap $best_gaps] > $::clock_trim_limit} {
    set input [get_pins -of_objects $leaf -filter "direction == input"]
    set label [string map {/ _ . _ [ _ ] _} $name]
    insert_buffer -buffer_cell $::clock_trim_cell -load_pins $input \
      -buffer_name ${label}_delay -net_name ${label}_delay
    set delay [pin_driver $input]
    set choices {}
    foreach delay_size $::leaf_delay_sizes {
      foreach size $::leaf_trim_sizes {
        lappend choices [list ${size}_$flavor ${delay_size}_ASAP7_75t_L]
      }
    }
    lassign [try_leaf_choices $inst $delay $choices $registers $aims] choice cost gaps
    if {$cost < $best_cost} {
      set best_gaps $gaps
    } else {
      # The delay buffer only made it worse: the leaf goes back on the net
      # ahead of it, with its best size without one.
      set feed_net  [[$delay findITerm A] getNet]
      set delay_net [[$delay findITerm Y] getNet]
      set leaf_input [$inst findITerm A]
      $leaf_input disconnect
      [$delay findITerm A] disconnect
      [$delay findITerm Y] disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      $leaf_input connect $feed_net
      set delay ""
      lassign [try_leaf_choices $inst "" [list $best_choice] $registers $aims] best_choice best_cost best_gaps
    }
  }
  puts [format "Clock balance: %-32s %s%s, early by %s ps" $name [[$inst getMaster] getName] \
          [expr {$delay eq "" ? "" : " behind [[$delay getMaster] getName]"}] \
          [join [dict values [dict map {scene gap} $best_gaps {format %.1f $gap}]] " / "]]
}

# Each choice is a leaf size and a delay buffer size (empty for none). The
# leaf keeps the choice of least cost whose slew holds, or the least cost of
# all if none holds.
proc try_leaf_choices {inst delay choices registers aims} {
  set best ""
  set best_cost 1e12
  set best_gaps {}
  set best_slew 1e12
  foreach choice $choices {
    lassign $choice leaf_size delay_size
    $inst swapMaster [[ord::get_db] findMaster $leaf_size]
    if {$delay ne ""} {
      $delay swapMaster [[ord::get_db] findMaster $delay_size]
    }
    lassign [leaf_arrivals $registers] arrivals slew
    set gaps [leaf_gaps $arrivals $aims]
    set cost [gap_cost $gaps]
    set holds [expr {$slew <= $::env(CLOCK_LEAF_SLEW)}]
    set best_holds [expr {$best_slew <= $::env(CLOCK_LEAF_SLEW)}]
    if {$best eq "" || ($holds && !$best_holds) || ($holds == $best_holds && $cost < $best_cost)} {
      set best $choice
      set best_cost $cost
      set best_gaps $gaps
      set best_slew $slew
    }
  }
  lassign $best leaf_size delay_size
  $inst swapMaster [[ord::get_db] findMaster $leaf_size]
  if {$delay ne ""} {
    $delay swapMaster [[ord::get_db] findMaster $delay_size]
  }
  estimate_parasitics -placement
  list $best $best_cost $best_gaps
}

set ::scenes $scenes
set leaf_trim_groups [expr {[info exists ::env(CLOCK_LEAF_TRIM)] ? $::env(CLOCK_LEAF_TRIM) : {}}]
foreach group $leaf_trim_groups {
  set leaves [get_cells -quiet clock_${group}_leaf*]
  if {![llength $leaves]} {
    error "tile_clock_lanes: CLOCK_LEAF_TRIM names $group, which has no leaves"
  }
  set leaf_registers {}
  set latest ""
  set latest_sum -1e9
  foreach leaf $leaves {
    set registers [registers_below $leaf]
    dict set leaf_registers [get_full_name $leaf] $registers
    lassign [leaf_arrivals $registers] arrivals
    set sum [tcl::mathop::+ {*}[dict values $arrivals]]
    if {$sum > $latest_sum} {
      set latest $leaf
      set latest_sum $sum
      set aims $arrivals
    }
  }
  puts [format "Clock balance: %s, %d leaves to %s at %s ps" $group [llength $leaves] [get_full_name $latest] \
          [join [dict values [dict map {scene aim} $aims {format %.1f $aim}]] " / "]]
  foreach leaf $leaves {
    if {$leaf ne $latest} {
      trim_leaf $leaf [dict get $leaf_registers [get_full_name $leaf]] $aims
    }
  }
}

# -----------------------------------------------------------------------------
# Groups and lanes
# -----------------------------------------------------------------------------

set groups {}
foreach root [get_cells clock_*_root] {
  set input [get_pins -of_objects $root -filter "direction == input"]
  set registers [registers_below $root]
  set below {}
  foreach scene $scenes {
    set total 0.0
    foreach register $registers {
      set total [expr {$total + [rising_arrival $register $scene]}]
    }
    dict set below $scene [expr {$total / [llength $registers] - [rising_arrival $input $scene]}]
  }
  set share 0.0
  if {[regexp {^clock_(.*_early)_root$} [get_full_name $root] -> group]} {
    set share [expr {[llength $early_shares] == 1 ? $early_shares : [dict get $early_shares $group]}]
  }
  dict set groups [get_full_name $root] [list $input $below $share [llength $registers]]
}
set lanes {}
foreach inst [get_cells -filter "ref_name == ntt_lane" *] {
  set pin [get_pins [get_full_name $inst]/clk_core]
  dict set lanes [get_full_name $pin] [list $pin $lane_below 0.0 1]
}

# -----------------------------------------------------------------------------
# Groups to the latest group
# -----------------------------------------------------------------------------

dict for {name branch} $groups {
  lassign $branch pin below share registers
  puts [format "Clock balance: %-32s %5d registers at %s ps" $name $registers \
          [join [lmap scene $scenes {format %.1f [branch_arrival $branch $scene]}] " / "]]
}

set latest ""
set latest_sum -1e9
dict for {name branch} $groups {
  lassign $branch pin below share
  set sum 0.0
  foreach scene $scenes {
    set sum [expr {$sum + [branch_arrival $branch $scene] / (1.0 - $share)}]
  }
  if {$sum > $latest_sum} {
    set latest $name
    set latest_sum $sum
  }
}
lassign [dict get $groups $latest] pin below share
set aims {}
foreach scene $scenes {
  dict set aims $scene [expr {[branch_arrival [dict get $groups $latest] $scene] / (1.0 - $share)}]
}
puts [format "Clock balance: %d groups, aim %s ps from %s" [dict size $groups] \
        [join [dict values [dict map {scene aim} $aims {format %.1f $aim}]] " / "] $latest]
dict for {name branch} $groups {
  trim_branch $name $branch $aims
}

# -----------------------------------------------------------------------------
# Lanes to the top's mean
# -----------------------------------------------------------------------------

set aims {}
foreach scene $scenes {
  set total 0.0
  set count 0
  dict for {name branch} $groups {
    lassign $branch pin below share registers
    set total [expr {$total + $registers * [branch_arrival $branch $scene]}]
    incr count $registers
  }
  dict set aims $scene [expr {$total / $count}]
}
puts [format "Clock balance: top mean %s ps, %d lanes" \
        [join [dict values [dict map {scene aim} $aims {format %.1f $aim}]] " / "] [dict size $lanes]]
dict for {name branch} $lanes {
  trim_branch $name $branch $aims
}
