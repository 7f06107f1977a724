# =============================================================================
# tile_lanes.tcl
# Eight lanes in a ring around the centre cell
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes [$inst getName]
  }
}
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_nm     [$lane_master getWidth]
set strip_nm    [expr {round($::env(EDGE_STRIP) * $dbu)}]

# The outline step narrowed the channel to keep lane origins on the track
# grid, so the channel is taken back from the die.
set channel_nm [expr {([$die dx] - 2 * $strip_nm - 3 * $lane_nm) / 2}]
set pitch_nm   [expr {$lane_nm + $channel_nm}]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Column, row and orientation of each lane. Each is flipped, never turned,
# so that its south-east pin corner faces the centre cell: N is R0, FN is MY,
# S is R180 and FS is MX.
set placements {
  u_lane0 0 2 R0
  u_lane1 1 2 MY
  u_lane2 2 2 MY
  u_lane3 2 1 R180
  u_lane4 2 0 R180
  u_lane5 1 0 MX
  u_lane6 0 0 MX
  u_lane7 0 1 R0
}

foreach {name column row orientation} $placements {
  if {$name ni $lanes} {
    error "tile_lanes: no lane instance $name"
  }
  set x [expr {($strip_nm + $column * $pitch_nm) / double($dbu)}]
  set y [expr {($strip_nm + $row * $pitch_nm) / double($dbu)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus LOCKED
  puts [format "Lane %-8s %-4s at %9.3f %9.3f" $name $orientation $x $y]
}
if {[llength $lanes] != 8} {
  error "tile_lanes: expected 8 lanes, found [llength $lanes]"
}

# -----------------------------------------------------------------------------
# Pin alignment
# -----------------------------------------------------------------------------

# Every lane pin must sit on a tile track of its layer (M4 pins by their y,
# M5 pins by their x), or the router reaches it off grid.
set off_track {}
foreach name $lanes {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid  [$block findTrackGrid $layer]
    set box   [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {($centre - $origin) % $step != 0} {
      lappend off_track "$name/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $off_track]} {
  error "tile_lanes: [llength $off_track] lane pins off the track grid, such as [lrange $off_track 0 4]"
}
puts "Lane pins on the track grid: all"
