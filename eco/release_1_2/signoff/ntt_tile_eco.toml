# =============================================================================
# ntt_tile_eco.toml
# Tile sign-off after the revision 2 ECO
# =============================================================================

include = ["signoff/ntt_tile.limits.toml", "signoff/ntt_tile_bumps.toml"]
design  = "designs/ntt_tile_eco.json"

# The patched RTL's netlist, and the release 1.1 tile after the functional ECO
[files]
synth = "build/eco/synth/ntt_tile.v"
def   = "build/ntt_tile/results/asap7/ntt_tile/rev2/6_final.def"
gds   = "build/ntt_tile/results/asap7/ntt_tile/rev2/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen release 1.1 layout
# -----------------------------------------------------------------------------

[frozen]
start  = "build/ntt_tile/results/asap7/ntt_tile/eco/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_32492_", "_32493_", "_32495_", "_32496_", "_32498_", "_32500_", "_32501_", "_32502_", "_32527_",
          "u_input_station.first_marks*", "u_input_station.first_popped*", "u_sequencer.table_write_station*"]
reason = "the nine gates of the old read data cones of ID bits 0 and 1 and STATUS bit 6 drive nothing after the ECO and are removed; the five new registers (the count of first marks in the input buffer, its registered pop, and the copy of the last twiddle write for the lanes' command station) are scan flops on existing clock leaves of their modules"

# The ECO's own targets: one percent of the start's 38,861 nets
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "nets_rerouted"
max    = 388

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's model ORs each write into the word, so the bank runs on its own.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "ntt_lane"
lef  = "build/ntt_lane/results/asap7/ntt_lane/base/ntt_lane.lef"
gds  = "build/ntt_lane/results/asap7/ntt_lane/base/6_final.gds"

[macro.lib]
slow    = "build/ntt_lane/results/asap7/ntt_lane/base/ntt_lane_slow.lib"
typical = "build/ntt_lane/results/asap7/ntt_lane/base/ntt_lane_typical.lib"
fast    = "build/ntt_lane/results/asap7/ntt_lane/base/ntt_lane_fast.lib"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ntt_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ntt_tile_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# HRESETn comes from the fabric with the bus.
[[timing.port]]
name     = ["rst_fabric_n"]
modes    = ["func"]
input_ns = [0.0, 0.900]

# Held still in functional operation
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "the asynchronous core reset enters a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request$*"]
reason = "the register request level is synchronized into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.acknowledge$*"]
reason = "the register acknowledge level is synchronized into the fabric domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.request_index*", "u_ahb_slave.request_write*", "u_ahb_slave.request_data*"]
reason = "the transfer is held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.read_data*"]
reason = "the read data are held from before the acknowledge rises until the slave takes them"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]",
          "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]",
          "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]",
          "ahb_haddr[2*]", "ahb_haddr[30]", "ahb_haddr[31]",
          "ahb_hwdata[3]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
          "ahb_hwdata[9]", "ahb_hwdata[1*]", "ahb_hwdata[2*]", "ahb_hwdata[30]",
          "ahb_hwdata[31]"]
reason = "the slave takes single word transfers, decodes the low address bits of its 4 KB region and keeps only the descriptor and error fields of a write"

[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[19]", "ahb_hrdata[21]",
          "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[28]", "ahb_hrdata[29]",
          "ahb_hrdata[31]", "coef_out_tag[6]"]
reason = "the upper read half carries only the fixed ID bits, and the output tag always marks data"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top chains after global placement"
