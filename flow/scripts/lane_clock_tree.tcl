# =============================================================================
# lane_clock_tree.tcl
# Gated clock tree of the lane
# =============================================================================

# The tree below the clock gate has three stages: a root beside the gate,
# one buffer for each group of leaf clusters and one leaf buffer for each
# cluster. The registers are cut into groups and clusters by recursive
# bisection of their places, so each cluster is compact and holds at most
# LANE_CLOCK_LEAF_SINKS registers. The root's and the groups' nets are drawn
# at twice the width and spacing, since the root's wires cross the lane.
# With a driver cell given, a driver stands beside the gate instead and the
# root moves to the middle of the groups, which cost 14 ps more in trials.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set leaf_sinks  $::env(LANE_CLOCK_LEAF_SINKS)
set group_count $::env(LANE_CLOCK_GROUPS)

proc clock_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "lane_clock_tree: no cell $name"
  }
  return $master
}

set root_master   [clock_master $::env(LANE_CLOCK_ROOT_CELL)]
set group_master  [clock_master $::env(LANE_CLOCK_GROUP_CELL)]
set leaf_master   [clock_master $::env(LANE_CLOCK_LEAF_CELL)]

# -----------------------------------------------------------------------------
# Gate and its registers
# -----------------------------------------------------------------------------

set gate NULL
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    if {$gate ne "NULL"} {
      error "lane_clock_tree: more than one clock gate"
    }
    set gate $inst
  }
}
if {$gate eq "NULL"} {
  error "lane_clock_tree: no clock gate"
}
set gated_net [[$gate findITerm GCLK] getNet]

set sinks {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend sinks [list $x $y $iterm]
}
puts [format "Gated registers: %d" [llength $sinks]]

# -----------------------------------------------------------------------------
# Recursive bisection
# -----------------------------------------------------------------------------

# Splits the sinks into the given number of parts, each time across the
# longer side of their bounding box, in proportion to the parts on each side.
proc bisect {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set low_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $low_parts / $parts)}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
         [bisect [lrange $sorted $cut end] [expr {$parts - $low_parts}]]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

# -----------------------------------------------------------------------------
# Cells and nets
# -----------------------------------------------------------------------------

proc clock_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

create_ndr -name clock_trunk -width {M4:M5 *2} -spacing {M4:M5 *2}

# The gate's own net keeps only the driver. Every register moves to a leaf
# net below it.
foreach sink $sinks {
  [lindex $sink 2] disconnect
}
# Without a driver cell the root stands beside the gate and drives the
# group buffers over the whole lane.
lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
set driver_net $gated_net
if {$::env(LANE_CLOCK_DRIVER_CELL) ne ""} {
  set driver_net [clock_buffer [clock_master $::env(LANE_CLOCK_DRIVER_CELL)] clock_driver \
                    $gate_x $gate_y $gated_net]
}

set groups [bisect $sinks $group_count]
set group_places [lmap group $groups {centroid $group}]
lassign [centroid $group_places] root_x root_y
if {$::env(LANE_CLOCK_DRIVER_CELL) eq ""} {
  set root_x $gate_x
  set root_y $gate_y
}
set root_net [clock_buffer $root_master clock_root $root_x $root_y $driver_net]
if {$driver_net ne $gated_net} {
  assign_ndr -ndr clock_trunk -net [$driver_net getName]
}
assign_ndr -ndr clock_trunk -net [$root_net getName]

set group_index 0
set leaf_total  0
foreach group $groups group_place $group_places {
  lassign $group_place x y
  set group_net [clock_buffer $group_master clock_group_$group_index $x $y $root_net]
  assign_ndr -ndr clock_trunk -net [$group_net getName]
  set leaves [expr {int(ceil(double([llength $group]) / $leaf_sinks))}]
  set leaf_index 0
  foreach cluster [bisect $group $leaves] {
    lassign [centroid $cluster] x y
    set leaf_net [clock_buffer $leaf_master clock_leaf_${group_index}_$leaf_index $x $y $group_net]
    foreach sink $cluster {
      [lindex $sink 2] connect $leaf_net
    }
    incr leaf_index
  }
  puts [format "Group %2d: %4d registers, %2d leaves, buffer at %.1f %.1f um" $group_index \
          [llength $group] $leaves [expr {double([lindex $group_place 0]) / $dbu}] \
          [expr {double([lindex $group_place 1]) / $dbu}]]
  incr leaf_total $leaves
  incr group_index
}
puts [format "Lane clock tree: driver, root at %.1f %.1f um, %d groups, %d leaves" \
        [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] $group_count $leaf_total]
