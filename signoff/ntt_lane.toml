# =============================================================================
# ntt_lane.toml
# Lane partition sign-off configuration
# =============================================================================

include = "signoff/ntt_lane.limits.toml"
design  = "designs/ntt_lane.json"

[files]
synth = "build/ntt_lane/synth/ntt_lane.v"
def   = "build/ntt_lane/results/asap7/ntt_lane/base/6_final.def"
gds   = "build/ntt_lane/results/asap7/ntt_lane/base/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's model ORs each write into the word, so the bank runs on its own.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ntt_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ntt_lane_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# One set serves all eight placements: inputs arrive 55% of the period after
# the clock and outputs leave within the first 25% of it.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 55]
output_pct = [0, 75]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cmd_pos[8]"]
reason = "a pass has at most 256 positions, so the top bit of the nine-bit position port is never set"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"
