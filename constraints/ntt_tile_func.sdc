# =============================================================================
# ntt_tile_func.sdc
# Tile top-level functional mode
# =============================================================================

set scan_enable_held 0

source [file join [file dirname [info script]] ntt_tile.sdc]
