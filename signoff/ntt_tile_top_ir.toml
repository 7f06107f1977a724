# =============================================================================
# ntt_tile_top_ir.toml
# Tile sign-off with the lanes drawing no power
# =============================================================================

include = "signoff/ntt_tile.toml"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The command takes no zero for a macro's power, so each lane draws 1 pW.
# The drop is then the top's own cells' alone, which calibrates ntt_ir_top.
[power]
macro_mw.ntt_lane = 1e-9
