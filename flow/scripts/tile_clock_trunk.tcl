# =============================================================================
# tile_clock_trunk.tcl
# Core clock spine, sink groups and lane drivers
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port  [$block findBTerm clk_core]
set clock_net [$port getNet]

set spine_master         [[ord::get_db] findMaster $::env(CLOCK_SPINE_CELL)]
set root_master          [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)]
set lane_master          [[ord::get_db] findMaster $::env(CLOCK_LANE_CELL)]
set ::clock_branch_master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_CELL)]
set ::clock_tap_master    [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set ::clock_leaf_master   [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  if {$input_net ne ""} {
    [$inst findITerm A] connect $input_net
  }
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  [$inst findITerm Y] getNet
}

proc iterm_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Clusters of about equal size: k-means on the places, each point going to
# the nearest centre that still has room, up to 30% over the mean size.
proc cluster_sinks {sinks count} {
  set points [lmap iterm $sinks {iterm_xy $iterm}]
  set room [expr {int(ceil([llength $sinks] / double($count) * 1.3))}]
  set centres {}
  set sorted [lsort -real -index 0 [lmap point $points iterm $sinks {list {*}$point $iterm}]]
  for {set index 0} {$index < $count} {incr index} {
    set at [expr {int(($index + 0.5) * [llength $sorted] / $count)}]
    lappend centres [lrange [lindex $sorted $at] 0 1]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $count {}]
    set sizes [lrepeat $count 0]
    set choices {}
    foreach point $points iterm $sinks {
      lassign $point x y
      set distances {}
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        lappend distances [list $index [expr {abs($x - $cx) + abs($y - $cy)}]]
        incr index
      }
      set distances [lsort -real -index 1 $distances]
      lappend choices [list [lindex $distances 0 1] $distances $iterm $x $y]
    }
    foreach choice [lsort -real -index 0 $choices] {
      lassign $choice nearest distances iterm x y
      foreach entry $distances {
        set index [lindex $entry 0]
        if {[lindex $sizes $index] < $room} {
          lset members $index end+1 [list $iterm $x $y]
          lset sizes $index [expr {[lindex $sizes $index] + 1}]
          break
        }
      }
    }
    set centres {}
    foreach cluster $members {
      if {[llength $cluster] == 0} {
        lappend centres {-1e6 -1e6}
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach entry $cluster {
        set sx [expr {$sx + [lindex $entry 1]}]
        set sy [expr {$sy + [lindex $entry 2]}]
      }
      lappend centres [list [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]]
    }
  }
  set result {}
  foreach cluster $members centre $centres {
    if {[llength $cluster] > 0} {
      lappend result [list $centre [lmap entry $cluster {lindex $entry 0}]]
    }
  }
  return $result
}

# The middle of the bounding box, which evens out the wires to the far ends
proc box_centre {iterms} {
  set x0 1e9
  set x1 -1e9
  set y0 1e9
  set y1 -1e9
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# One buffer for each cluster, driving its members. A leaf stands at the
# centroid of its registers, and a buffer above the leaves in the middle of
# the box of its loads.
proc cluster_buffers {prefix master sinks count} {
  set inputs {}
  set nets {}
  set index 0
  foreach cluster [cluster_sinks $sinks $count] {
    lassign $cluster centre members
    lassign $centre x y
    if {![string match *_leaf $prefix]} {
      lassign [box_centre $members] x y
    }
    set inst [clock_buffer $prefix$index $master $x $y ""]
    set net [output_net $inst]
    foreach iterm $members {
      $iterm connect $net
    }
    lappend inputs [$inst findITerm A]
    lappend nets $net
    incr index
  }
  list $inputs $nets
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set lane_boxes {}
set lane_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend lane_pins $iterm
    lappend lane_boxes [[$iterm getInst] getBBox]
  }
}
set ::clock_lanes_x0 1e9
set ::clock_lanes_x1 -1e9
set ::clock_lanes_y1 -1e9
foreach box $lane_boxes {
  set ::clock_lanes_x0 [expr {min($::clock_lanes_x0, [$box xMin] / double($dbu))}]
  set ::clock_lanes_x1 [expr {max($::clock_lanes_x1, [$box xMax] / double($dbu))}]
  set ::clock_lanes_y1 [expr {max($::clock_lanes_y1, [$box yMax] / double($dbu))}]
}

# The strip a sink stands in, or inner for the centre cell and channels
proc strip_of {x y} {
  if {$y > $::clock_lanes_y1} {
    return north
  } elseif {$x < $::clock_lanes_x0} {
    return west
  } elseif {$x > $::clock_lanes_x1} {
    return east
  }
  return inner
}

# -----------------------------------------------------------------------------
# Sink groups
# -----------------------------------------------------------------------------

# Registers captured from a functional input port are clocked early, so
# that the port's hold needs no buffer (tile_clock_lanes.tcl). They are
# kept apart from the output registers they sit among in the strips.
set port_inputs {}
foreach port_term [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port_term]] && ![string match rst_* [get_name $port_term]]} {
    lappend port_inputs $port_term
  }
}
set early_cells {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    dict set early_cells [sta::sta_to_db_inst [$pin instance]] 1
  }
}

set groups {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    $iterm disconnect
    continue
  }
  lassign [iterm_xy $iterm] x y
  if {[string match ICG* [$master getName]]} {
    set group gate
  } else {
    set group [strip_of $x $y]
    if {[dict exists $early_cells $inst]} {
      append group _early
    }
  }
  dict lappend groups $group $iterm
  $iterm disconnect
}

# -----------------------------------------------------------------------------
# Spine
# -----------------------------------------------------------------------------

# The root stands at the port in the south strip. The spine runs north
# along the port's x, with one buffer in each channel between two lanes
# that it crosses and one in the north strip.
set port_box [$port getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set strip    $::env(EDGE_STRIP)
set core_y0  [expr {[$core yMin] / double($dbu)}]
set core_y1  [expr {[$core yMax] / double($dbu)}]

set crossed {}
foreach box $lane_boxes {
  if {[$box xMin] < $port_x * $dbu && [$box xMax] > $port_x * $dbu} {
    lappend crossed [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set crossed [lsort -real -index 0 $crossed]
set spine_y {}
for {set index 0} {$index < [llength $crossed] - 1} {incr index} {
  set top    [lindex $crossed $index 1]
  set bottom [lindex $crossed [expr {$index + 1}] 0]
  if {$bottom - $top > 3 * $::env(LANE_CHANNEL)} {
    # a cell of standard rows between the two lanes, not a channel
    lappend spine_y [expr {$top + $::env(LANE_CHANNEL) / 2.0}]
    lappend spine_y [expr {$bottom - $::env(LANE_CHANNEL) / 2.0}]
  } else {
    lappend spine_y [expr {($top + $bottom) / 2.0}]
  }
}
lappend spine_y [expr {$core_y1 - $strip / 2.0}]

# Each spine buffer but the last drives the next one and a hub beside it,
# from which its groups and lanes are fed, so that the spine's own stages
# stay lightly loaded.
set root [clock_buffer clock_root $spine_master $port_x [expr {$core_y0 + $strip / 2.0}] $clock_net]
set spine_nodes {}
set previous [output_net $root]
set index 0
foreach y $spine_y {
  set inst [clock_buffer clock_spine$index $spine_master $port_x $y $previous]
  set previous [output_net $inst]
  set fed $previous
  if {$index < [llength $spine_y] - 1} {
    set fed [output_net [clock_buffer clock_hub$index $spine_master $port_x $y $previous]]
  }
  lappend spine_nodes [list $port_x $y $fed]
  incr index
}
puts [format "Clock spine: root at %.1f um, %d buffers at y = %s um" $port_x [llength $spine_nodes] \
        [join [lmap y $spine_y {format %.1f $y}] ", "]]

proc nearest_node {x y} {
  set best ""
  set best_distance 1e12
  foreach node $::clock_spine_nodes {
    lassign $node nx ny net
    set distance [expr {abs($x - $nx) + abs($y - $ny)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}
set ::clock_spine_nodes $spine_nodes
set ::clock_detours {}

# A feed from a spine node runs along the channel first and then along the
# strip, with a repeater every CLOCK_FEED_REACH um. A feed given a detour
# first runs half of it along the channel away from its end and back, which
# adds wire rather than cells to its path. Groups that share a detour share
# its clock path, and with it the pessimism taken back between them.
proc feed {name master node x y {detour 0}} {
  lassign $node nx ny net
  if {$detour > 0} {
    # groups with the same detour from the same spine buffer share it
    set key "$net $detour"
    if {![dict exists $::clock_detours $key]} {
      set side [expr {$x > $nx ? -1 : 1}]
      set dx [expr {$nx + $side * $detour / 2.0}]
      dict set ::clock_detours $key [list $dx [output_net [clock_buffer ${name}_detour $master $dx $ny $net]]]
    }
    lassign [dict get $::clock_detours $key] nx net
  }
  set reach  $::env(CLOCK_FEED_REACH)
  set length [expr {abs($x - $nx) + abs($y - $ny)}]
  set steps  [expr {max(1, int(ceil($length / $reach)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= abs($x - $nx)} {
      set px [expr {$nx + ($x > $nx ? $along : -$along)}]
      set py $ny
    } else {
      set px $x
      set py [expr {$ny + ($y > $ny ? 1 : -1) * ($along - abs($x - $nx))}]
    }
    set net [output_net [clock_buffer ${name}_feed$step $master $px $py $net]]
  }
  return $net
}

# -----------------------------------------------------------------------------
# Group trees
# -----------------------------------------------------------------------------

# Every group has the same levels below its root: branches, taps and leaves
# of about CLOCK_LEAF_SINKS registers, each buffer at the centre of the
# cluster it drives. Taps in a strip serve at most CLOCK_TAP_SPAN um of it.
proc extent {iterms} {
  set x0 1e9
  set x1 -1e9
  set y0 1e9
  set y1 -1e9
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  expr {max($x1 - $x0, $y1 - $y0)}
}

proc group_tree {group sinks {with_branches 1}} {
  set leaves [expr {max(1, round([llength $sinks] / double($::env(CLOCK_LEAF_SINKS))))}]
  lassign [cluster_buffers clock_${group}_leaf $::clock_leaf_master $sinks $leaves] leaf_inputs
  set taps [expr {max(round($leaves / double($::env(CLOCK_TAP_LEAVES))),
                      ceil([extent $sinks] / $::env(CLOCK_TAP_SPAN)))}]
  set taps [expr {int(min($taps, $leaves))}]
  lassign [cluster_buffers clock_${group}_tap $::clock_tap_master $leaf_inputs $taps] tap_inputs
  set branches 0
  set branch_inputs $tap_inputs
  if {$with_branches} {
    set branches [expr {max(1, round($taps / double($::env(CLOCK_BRANCH_TAPS))))}]
    lassign [cluster_buffers clock_${group}_branch $::clock_branch_master $tap_inputs $branches] branch_inputs
  }
  puts [format "Clock group %s: %d registers, %d leaves, %d taps, %d branches" \
          $group [llength $sinks] $leaves $taps $branches]
  return $branch_inputs
}

# A group is fed from the nearest spine buffer unless CLOCK_GROUP_FEEDS
# names the buffer (counted from 0 at the south) and a detour in um.
set ::clock_feeds [expr {[info exists ::env(CLOCK_GROUP_FEEDS)] ? $::env(CLOCK_GROUP_FEEDS) : {}}]
set ::clock_root_master $root_master

proc group_feed {group x y} {
  set node [nearest_node $x $y]
  set detour 0
  if {[dict exists $::clock_feeds $group]} {
    lassign [dict get $::clock_feeds $group] index detour
    set node [lindex $::clock_spine_nodes $index]
  }
  feed clock_$group $::clock_root_master $node $x $y $detour
}

dict for {group sinks} $groups {
  if {$group ne "gate"} {
    set loads [group_tree $group $sinks]
    lassign [box_centre $loads] x y
    set root [clock_buffer clock_${group}_root $root_master $x $y [group_feed $group $x $y]]
    foreach iterm $loads {
      $iterm connect [output_net $root]
    }
    continue
  }

  # A clock gate takes the place of a group root, fed straight from its
  # feed, and a root beside it drives the taps of the registers behind it
  # in place of branches.
  foreach iterm $sinks {
    set gate_inst [$iterm getInst]
    set gated_net [[$gate_inst findITerm GCLK] getNet]
    set gated [lmap load [$gated_net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      $load disconnect
      set load
    }]
    lassign [iterm_xy $iterm] x y
    $iterm connect [group_feed $group $x $y]
    set name gated_[string map {. _ / _} [$gate_inst getName]]
    set root [clock_buffer clock_${name}_root $root_master $x $y $gated_net]
    foreach load [group_tree $name $gated 0] {
      $load connect [output_net $root]
    }
  }
}

# -----------------------------------------------------------------------------
# Lane drivers
# -----------------------------------------------------------------------------

# The lane clock pins of each spine buffer hang on one hub beside it, which
# keeps their wires off the spine, and each pin has a driver of its own
# beside it. tile_clock_lanes.tcl adds buffers ahead of the pin.
set hubs {}
foreach iterm $lane_pins {
  lassign [iterm_xy $iterm] x y
  set node [nearest_node $x $y]
  lassign $node nx ny net
  if {![dict exists $hubs $net]} {
    set hub [clock_buffer clock_lane_hub[dict size $hubs] $lane_master $nx $ny $net]
    dict set hubs $net [list $nx $ny [output_net $hub]]
  }
  set name [[$iterm getInst] getName]
  set driver [clock_buffer clock_${name}_driver $lane_master $x $y \
                [feed clock_$name $root_master [dict get $hubs $net] $x $y]]
  $iterm connect [output_net $driver]
}

# -----------------------------------------------------------------------------
# Leaf sizes
# -----------------------------------------------------------------------------

# Each leaf takes the size whose delay to its registers at the slow corner
# comes nearest CLOCK_LEAF_DELAY ps with their clock edge under
# CLOCK_LEAF_SLEW ps, so that leaves of few and of many registers match.
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "tile_clock_trunk: no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Delay from the leaf's input to four of its registers, and the slowest
# clock edge at any of them
proc leaf_delay {leaf loads} {
  set start [slow_arrival [get_pins -of_objects $leaf -filter "direction == input"]]
  set step [expr {max(1, [llength $loads] / 4)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $loads]} {incr index $step} {
    set total [expr {$total + [slow_arrival [lindex $loads $index]]}]
    incr count
  }
  set worst 0.0
  foreach load $loads {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  list [expr {$total / $count - $start}] $worst
}

set leaf_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set_propagated_clock [get_clocks clk_core]
estimate_parasitics -placement
foreach leaf [get_cells clock_*_leaf*] {
  set output [get_pins -of_objects $leaf -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  regexp {^BUFx[0-9]+f?_(ASAP7_75t_[A-Z]+)$} [get_property $leaf ref_name] -> flavor
  set best ""
  set best_gap 1e9
  foreach size $leaf_sizes {
    replace_cell $leaf ${size}_$flavor
    lassign [leaf_delay $leaf $loads] delay slew
    set gap [expr {abs($delay - $::env(CLOCK_LEAF_DELAY))}]
    if {$slew <= $::env(CLOCK_LEAF_SLEW) && $gap < $best_gap} {
      set best $size
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    set best [lindex $leaf_sizes end]
  }
  replace_cell $leaf ${best}_$flavor
}
estimate_parasitics -placement
unset_propagated_clock [get_clocks clk_core]

# The tree builder builds the fabric clock alone.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [[[$block findBTerm clk_fabric] getNet] getName]]]

detailed_placement
