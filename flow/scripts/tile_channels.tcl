# =============================================================================
# tile_channels.tcl
# Placement blockages beside the north row of lanes
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set keep  [expr {round($::env(CHANNEL_PIN_KEEP) * $dbu)}]

# -----------------------------------------------------------------------------
# North row of lanes
# -----------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes $inst
  }
}
if {![llength $lanes]} {
  error "tile_channels: no lane instance found"
}
set north_edge [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]
set north_row  {}
foreach lane $lanes {
  if {[[$lane getBBox] yMax] == $north_edge} {
    lappend north_row [list [[$lane getBBox] xMin] $lane]
  }
}
set north_row [lmap entry [lsort -integer -index 0 $north_row] {lindex $entry 1}]

# -----------------------------------------------------------------------------
# Blockages
# -----------------------------------------------------------------------------

proc block_area {left bottom right top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  [odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $top] setSoft
  puts [format "Placement blockage %.3f %.3f %.3f %.3f um" [expr {$left / double($dbu)}] \
          [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
}

# The register-file buses come down these channels from the north strip. Left
# open, the placer fills them with the output buffer and repair buffers, whose
# pins take the tracks that the buses need. The lowest stretch stays open for
# the lanes' M4 pins beside the corners of the centre cell. The blockages are
# soft because the channel's edge cells stand under them.
if {[llength $north_row] != 3} {
  error "tile_channels: [llength $north_row] lanes in the north row, three expected"
}
foreach west [lrange $north_row 0 end-1] east [lrange $north_row 1 end] {
  block_area [[$west getBBox] xMax] [expr {[[$west getBBox] yMin] + $keep}] \
             [[$east getBBox] xMin] $north_edge
}

# No interface uses the west and east strips beside the north row. Cells
# pushed out of the channels otherwise gather there and reach the north
# strip through its two ends.
set die    [$block getDieArea]
set bottom [[[lindex $north_row 0] getBBox] yMin]
block_area [$die xMin] $bottom [[[lindex $north_row 0] getBBox] xMin] $north_edge
block_area [[[lindex $north_row end] getBBox] xMax] $bottom [$die xMax] $north_edge
