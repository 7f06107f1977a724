# =============================================================================
# ntt_tile_shift.sdc
# Tile top-level scan shift mode
# =============================================================================

set core_period              10000
set fabric_period            10000
set fabric_setup_uncertainty 30
set scan_enable_held         1

source [file join [file dirname [info script]] ntt_tile.sdc]
