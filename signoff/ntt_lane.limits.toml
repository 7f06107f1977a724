# =============================================================================
# ntt_lane.limits.toml
# Lane partition limits from the specification
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 56000            # twice the planned 28,000

# -----------------------------------------------------------------------------
# Power and routing
# -----------------------------------------------------------------------------

# The 3% per-rail budget is shared with the top, which takes 2.0%.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0    # estimate for each 256x64 bank

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Fixed at RTL freeze: 137.448 um square, 52% utilization of the frozen
# netlist.
[[goal]]
figure = "die_area_um2"
max    = 18892
