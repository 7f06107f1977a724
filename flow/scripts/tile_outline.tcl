# =============================================================================
# tile_outline.tcl
# Square tile outline from the lane size
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Lane size
# -----------------------------------------------------------------------------

set lane_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lane_master [$inst getMaster]
    break
  }
}
if {$lane_master eq ""} {
  error "tile_outline: no lane instance found"
}
set lane_nm [$lane_master getWidth]
if {[$lane_master getHeight] != $lane_nm || $dbu != 1000} {
  error "tile_outline: the lane must be square and the database in nm"
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# A 3x3 grid of lane-sized cells, the centre one free, with channels between
# them and strips on all four edges. The channel is narrowed to the largest
# width within LANE_CHANNEL that puts every lane origin on the 48 nm M4 and
# M5 track grid, since a channel may be no wider.
set strip_nm   [expr {round($::env(EDGE_STRIP) * 1000)}]
set channel_nm [expr {round($::env(LANE_CHANNEL) * 1000)}]
while {($lane_nm + $channel_nm) % 48 != 0} {
  incr channel_nm -1
}
if {$strip_nm % 48 != 0} {
  error "tile_outline: the edge strip must be a multiple of 48 nm"
}
set die_nm [expr {2 * $strip_nm + 3 * $lane_nm + 2 * $channel_nm}]

set die_side [expr {$die_nm / 1000.0}]
set margin   $::env(CORE_MARGIN)
set ::env(DIE_AREA)  [list 0 0 $die_side $die_side]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_side - $margin}] [expr {$die_side - $margin}]]

puts [format "Tile outline: lane %.3f um, channel %.3f um, strip %.3f um, die %.3f um square" \
        [expr {$lane_nm / 1000.0}] [expr {$channel_nm / 1000.0}] [expr {$strip_nm / 1000.0}] $die_side]
