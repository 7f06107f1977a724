# =============================================================================
# ntt_tile_view.sdc
# Tile top-level constraints for timing views
# =============================================================================

# The tile's constraints give every input the slow library's buffer as its
# driver, which the view writer would add to every arc of the tile, clock
# ports included. The command is therefore made to do nothing while they are
# read, and is restored afterwards.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}

try {
  source [file join [file dirname [info script]] ntt_tile.sdc]
} finally {
  rename set_driving_cell {}
  rename view_set_driving_cell set_driving_cell
}
