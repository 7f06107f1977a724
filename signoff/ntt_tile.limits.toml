# =============================================================================
# ntt_tile.limits.toml
# Tile top-level limits from the specification
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 34000            # top's own cells, twice the planned 17,000

# -----------------------------------------------------------------------------
# Power and routing
# -----------------------------------------------------------------------------

# The 3% per-rail budget is shared with the lanes, which take 1.0%.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "coef_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "ks_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.515]

[[timing.port]]
name      = "ks_out_*"
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# -----------------------------------------------------------------------------
# Bench figures
# -----------------------------------------------------------------------------

# Cycles between successive 4,096-point transforms, back to back.
[[goal]]
figure = "bench_transform_cycles"
max    = 800

# Key stream from the west edge to the east edge.
[[goal]]
figure = "bench_ks_latency_cycles"
min    = 2
max    = 2

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Fixed at RTL freeze: 460.392 um square, eight lane outlines, 12 um channels
# and edge strips around the centre cell.
[[goal]]
figure = "die_area_um2"
max    = 211961
