# =============================================================================
# ntt_tile.toml
# Tile top-level sign-off configuration
# =============================================================================

include = "signoff/ntt_tile.limits.toml"
design  = "designs/ntt_tile.json"

[files]
synth = "build/ntt_tile/synth/ntt_tile.v"
# The routed tile after its ECO stage
def   = "build/ntt_tile/results/asap7/ntt_tile/eco/6_final.def"
gds   = "build/ntt_tile/results/asap7/ntt_tile/eco/6_final.gds"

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

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Each rail has bumps on a 43.2 um grid, two strap pitches, staggered by half
# a pitch against the other rail. A bump feeds its M9 strap at three points
# along the 16 um of strap that its pad covers.
[power]
sources.VDD = [
  ["M9",    5.68,    8.20], ["M9",    5.68,   14.20], ["M9",    5.68,   20.20],
  ["M9",   48.88,    8.20], ["M9",   48.88,   14.20], ["M9",   48.88,   20.20],
  ["M9",   92.08,    8.20], ["M9",   92.08,   14.20], ["M9",   92.08,   20.20],
  ["M9",  135.28,    8.20], ["M9",  135.28,   14.20], ["M9",  135.28,   20.20],
  ["M9",  178.48,    8.20], ["M9",  178.48,   14.20], ["M9",  178.48,   20.20],
  ["M9",  221.68,    8.20], ["M9",  221.68,   14.20], ["M9",  221.68,   20.20],
  ["M9",  264.88,    8.20], ["M9",  264.88,   14.20], ["M9",  264.88,   20.20],
  ["M9",  308.08,    8.20], ["M9",  308.08,   14.20], ["M9",  308.08,   20.20],
  ["M9",  351.28,    8.20], ["M9",  351.28,   14.20], ["M9",  351.28,   20.20],
  ["M9",  394.48,    8.20], ["M9",  394.48,   14.20], ["M9",  394.48,   20.20],
  ["M9",  437.68,    8.20], ["M9",  437.68,   14.20], ["M9",  437.68,   20.20],
  ["M9",    5.68,   51.40], ["M9",    5.68,   57.40], ["M9",    5.68,   63.40],
  ["M9",   48.88,   51.40], ["M9",   48.88,   57.40], ["M9",   48.88,   63.40],
  ["M9",   92.08,   51.40], ["M9",   92.08,   57.40], ["M9",   92.08,   63.40],
  ["M9",  135.28,   51.40], ["M9",  135.28,   57.40], ["M9",  135.28,   63.40],
  ["M9",  178.48,   51.40], ["M9",  178.48,   57.40], ["M9",  178.48,   63.40],
  ["M9",  221.68,   51.40], ["M9",  221.68,   57.40], ["M9",  221.68,   63.40],
  ["M9",  264.88,   51.40], ["M9",  264.88,   57.40], ["M9",  264.88,   63.40],
  ["M9",  308.08,   51.40], ["M9",  308.08,   57.40], ["M9",  308.08,   63.40],
  ["M9",  351.28,   51.40], ["M9",  351.28,   57.40], ["M9",  351.28,   63.40],
  ["M9",  394.48,   51.40], ["M9",  394.48,   57.40], ["M9",  394.48,   63.40],
  ["M9",  437.68,   51.40], ["M9",  437.68,   57.40], ["M9",  437.68,   63.40],
  ["M9",    5.68,   94.60], ["M9",    5.68,  100.60], ["M9",    5.68,  106.60],
  ["M9",   48.88,   94.60], ["M9",   48.88,  100.60], ["M9",   48.88,  106.60],
  ["M9",   92.08,   94.60], ["M9",   92.08,  100.60], ["M9",   92.08,  106.60],
  ["M9",  135.28,   94.60], ["M9",  135.28,  100.60], ["M9",  135.28,  106.60],
  ["M9",  178.48,   94.60], ["M9",  178.48,  100.60], ["M9",  178.48,  106.60],
  ["M9",  221.68,   94.60], ["M9",  221.68,  100.60], ["M9",  221.68,  106.60],
  ["M9",  264.88,   94.60], ["M9",  264.88,  100.60], ["M9",  264.88,  106.60],
  ["M9",  308.08,   94.60], ["M9",  308.08,  100.60], ["M9",  308.08,  106.60],
  ["M9",  351.28,   94.60], ["M9",  351.28,  100.60], ["M9",  351.28,  106.60],
  ["M9",  394.48,   94.60], ["M9",  394.48,  100.60], ["M9",  394.48,  106.60],
  ["M9",  437.68,   94.60], ["M9",  437.68,  100.60], ["M9",  437.68,  106.60],
  ["M9",    5.68,  137.80], ["M9",    5.68,  143.80], ["M9",    5.68,  149.80],
  ["M9",   48.88,  137.80], ["M9",   48.88,  143.80], ["M9",   48.88,  149.80],
  ["M9",   92.08,  137.80], ["M9",   92.08,  143.80], ["M9",   92.08,  149.80],
  ["M9",  135.28,  137.80], ["M9",  135.28,  143.80], ["M9",  135.28,  149.80],
  ["M9",  178.48,  137.80], ["M9",  178.48,  143.80], ["M9",  178.48,  149.80],
  ["M9",  221.68,  137.80], ["M9",  221.68,  143.80], ["M9",  221.68,  149.80],
  ["M9",  264.88,  137.80], ["M9",  264.88,  143.80], ["M9",  264.88,  149.80],
  ["M9",  308.08,  137.80], ["M9",  308.08,  143.80], ["M9",  308.08,  149.80],
  ["M9",  351.28,  137.80], ["M9",  351.28,  143.80], ["M9",  351.28,  149.80],
  ["M9",  394.48,  137.80], ["M9",  394.48,  143.80], ["M9",  394.48,  149.80],
  ["M9",  437.68,  137.80], ["M9",  437.68,  143.80], ["M9",  437.68,  149.80],
  ["M9",    5.68,  181.00], ["M9",    5.68,  187.00], ["M9",    5.68,  193.00],
  ["M9",   48.88,  181.00], ["M9",   48.88,  187.00], ["M9",   48.88,  193.00],
  ["M9",   92.08,  181.00], ["M9",   92.08,  187.00], ["M9",   92.08,  193.00],
  ["M9",  135.28,  181.00], ["M9",  135.28,  187.00], ["M9",  135.28,  193.00],
  ["M9",  178.48,  181.00], ["M9",  178.48,  187.00], ["M9",  178.48,  193.00],
  ["M9",  221.68,  181.00], ["M9",  221.68,  187.00], ["M9",  221.68,  193.00],
  ["M9",  264.88,  181.00], ["M9",  264.88,  187.00], ["M9",  264.88,  193.00],
  ["M9",  308.08,  181.00], ["M9",  308.08,  187.00], ["M9",  308.08,  193.00],
  ["M9",  351.28,  181.00], ["M9",  351.28,  187.00], ["M9",  351.28,  193.00],
  ["M9",  394.48,  181.00], ["M9",  394.48,  187.00], ["M9",  394.48,  193.00],
  ["M9",  437.68,  181.00], ["M9",  437.68,  187.00], ["M9",  437.68,  193.00],
  ["M9",    5.68,  224.20], ["M9",    5.68,  230.20], ["M9",    5.68,  236.20],
  ["M9",   48.88,  224.20], ["M9",   48.88,  230.20], ["M9",   48.88,  236.20],
  ["M9",   92.08,  224.20], ["M9",   92.08,  230.20], ["M9",   92.08,  236.20],
  ["M9",  135.28,  224.20], ["M9",  135.28,  230.20], ["M9",  135.28,  236.20],
  ["M9",  178.48,  224.20], ["M9",  178.48,  230.20], ["M9",  178.48,  236.20],
  ["M9",  221.68,  224.20], ["M9",  221.68,  230.20], ["M9",  221.68,  236.20],
  ["M9",  264.88,  224.20], ["M9",  264.88,  230.20], ["M9",  264.88,  236.20],
  ["M9",  308.08,  224.20], ["M9",  308.08,  230.20], ["M9",  308.08,  236.20],
  ["M9",  351.28,  224.20], ["M9",  351.28,  230.20], ["M9",  351.28,  236.20],
  ["M9",  394.48,  224.20], ["M9",  394.48,  230.20], ["M9",  394.48,  236.20],
  ["M9",  437.68,  224.20], ["M9",  437.68,  230.20], ["M9",  437.68,  236.20],
  ["M9",    5.68,  267.40], ["M9",    5.68,  273.40], ["M9",    5.68,  279.40],
  ["M9",   48.88,  267.40], ["M9",   48.88,  273.40], ["M9",   48.88,  279.40],
  ["M9",   92.08,  267.40], ["M9",   92.08,  273.40], ["M9",   92.08,  279.40],
  ["M9",  135.28,  267.40], ["M9",  135.28,  273.40], ["M9",  135.28,  279.40],
  ["M9",  178.48,  267.40], ["M9",  178.48,  273.40], ["M9",  178.48,  279.40],
  ["M9",  221.68,  267.40], ["M9",  221.68,  273.40], ["M9",  221.68,  279.40],
  ["M9",  264.88,  267.40], ["M9",  264.88,  273.40], ["M9",  264.88,  279.40],
  ["M9",  308.08,  267.40], ["M9",  308.08,  273.40], ["M9",  308.08,  279.40],
  ["M9",  351.28,  267.40], ["M9",  351.28,  273.40], ["M9",  351.28,  279.40],
  ["M9",  394.48,  267.40], ["M9",  394.48,  273.40], ["M9",  394.48,  279.40],
  ["M9",  437.68,  267.40], ["M9",  437.68,  273.40], ["M9",  437.68,  279.40],
  ["M9",    5.68,  310.60], ["M9",    5.68,  316.60], ["M9",    5.68,  322.60],
  ["M9",   48.88,  310.60], ["M9",   48.88,  316.60], ["M9",   48.88,  322.60],
  ["M9",   92.08,  310.60], ["M9",   92.08,  316.60], ["M9",   92.08,  322.60],
  ["M9",  135.28,  310.60], ["M9",  135.28,  316.60], ["M9",  135.28,  322.60],
  ["M9",  178.48,  310.60], ["M9",  178.48,  316.60], ["M9",  178.48,  322.60],
  ["M9",  221.68,  310.60], ["M9",  221.68,  316.60], ["M9",  221.68,  322.60],
  ["M9",  264.88,  310.60], ["M9",  264.88,  316.60], ["M9",  264.88,  322.60],
  ["M9",  308.08,  310.60], ["M9",  308.08,  316.60], ["M9",  308.08,  322.60],
  ["M9",  351.28,  310.60], ["M9",  351.28,  316.60], ["M9",  351.28,  322.60],
  ["M9",  394.48,  310.60], ["M9",  394.48,  316.60], ["M9",  394.48,  322.60],
  ["M9",  437.68,  310.60], ["M9",  437.68,  316.60], ["M9",  437.68,  322.60],
  ["M9",    5.68,  353.80], ["M9",    5.68,  359.80], ["M9",    5.68,  365.80],
  ["M9",   48.88,  353.80], ["M9",   48.88,  359.80], ["M9",   48.88,  365.80],
  ["M9",   92.08,  353.80], ["M9",   92.08,  359.80], ["M9",   92.08,  365.80],
  ["M9",  135.28,  353.80], ["M9",  135.28,  359.80], ["M9",  135.28,  365.80],
  ["M9",  178.48,  353.80], ["M9",  178.48,  359.80], ["M9",  178.48,  365.80],
  ["M9",  221.68,  353.80], ["M9",  221.68,  359.80], ["M9",  221.68,  365.80],
  ["M9",  264.88,  353.80], ["M9",  264.88,  359.80], ["M9",  264.88,  365.80],
  ["M9",  308.08,  353.80], ["M9",  308.08,  359.80], ["M9",  308.08,  365.80],
  ["M9",  351.28,  353.80], ["M9",  351.28,  359.80], ["M9",  351.28,  365.80],
  ["M9",  394.48,  353.80], ["M9",  394.48,  359.80], ["M9",  394.48,  365.80],
  ["M9",  437.68,  353.80], ["M9",  437.68,  359.80], ["M9",  437.68,  365.80],
  ["M9",    5.68,  397.00], ["M9",    5.68,  403.00], ["M9",    5.68,  409.00],
  ["M9",   48.88,  397.00], ["M9",   48.88,  403.00], ["M9",   48.88,  409.00],
  ["M9",   92.08,  397.00], ["M9",   92.08,  403.00], ["M9",   92.08,  409.00],
  ["M9",  135.28,  397.00], ["M9",  135.28,  403.00], ["M9",  135.28,  409.00],
  ["M9",  178.48,  397.00], ["M9",  178.48,  403.00], ["M9",  178.48,  409.00],
  ["M9",  221.68,  397.00], ["M9",  221.68,  403.00], ["M9",  221.68,  409.00],
  ["M9",  264.88,  397.00], ["M9",  264.88,  403.00], ["M9",  264.88,  409.00],
  ["M9",  308.08,  397.00], ["M9",  308.08,  403.00], ["M9",  308.08,  409.00],
  ["M9",  351.28,  397.00], ["M9",  351.28,  403.00], ["M9",  351.28,  409.00],
  ["M9",  394.48,  397.00], ["M9",  394.48,  403.00], ["M9",  394.48,  409.00],
  ["M9",  437.68,  397.00], ["M9",  437.68,  403.00], ["M9",  437.68,  409.00],
  ["M9",    5.68,  440.20], ["M9",    5.68,  446.20], ["M9",    5.68,  452.20],
  ["M9",   48.88,  440.20], ["M9",   48.88,  446.20], ["M9",   48.88,  452.20],
  ["M9",   92.08,  440.20], ["M9",   92.08,  446.20], ["M9",   92.08,  452.20],
  ["M9",  135.28,  440.20], ["M9",  135.28,  446.20], ["M9",  135.28,  452.20],
  ["M9",  178.48,  440.20], ["M9",  178.48,  446.20], ["M9",  178.48,  452.20],
  ["M9",  221.68,  440.20], ["M9",  221.68,  446.20], ["M9",  221.68,  452.20],
  ["M9",  264.88,  440.20], ["M9",  264.88,  446.20], ["M9",  264.88,  452.20],
  ["M9",  308.08,  440.20], ["M9",  308.08,  446.20], ["M9",  308.08,  452.20],
  ["M9",  351.28,  440.20], ["M9",  351.28,  446.20], ["M9",  351.28,  452.20],
  ["M9",  394.48,  440.20], ["M9",  394.48,  446.20], ["M9",  394.48,  452.20],
  ["M9",  437.68,  440.20], ["M9",  437.68,  446.20], ["M9",  437.68,  452.20]
]

sources.VSS = [
  ["M9",   24.68,   29.80], ["M9",   24.68,   35.80], ["M9",   24.68,   41.80],
  ["M9",   67.88,   29.80], ["M9",   67.88,   35.80], ["M9",   67.88,   41.80],
  ["M9",  111.08,   29.80], ["M9",  111.08,   35.80], ["M9",  111.08,   41.80],
  ["M9",  154.28,   29.80], ["M9",  154.28,   35.80], ["M9",  154.28,   41.80],
  ["M9",  197.48,   29.80], ["M9",  197.48,   35.80], ["M9",  197.48,   41.80],
  ["M9",  240.68,   29.80], ["M9",  240.68,   35.80], ["M9",  240.68,   41.80],
  ["M9",  283.88,   29.80], ["M9",  283.88,   35.80], ["M9",  283.88,   41.80],
  ["M9",  327.08,   29.80], ["M9",  327.08,   35.80], ["M9",  327.08,   41.80],
  ["M9",  370.28,   29.80], ["M9",  370.28,   35.80], ["M9",  370.28,   41.80],
  ["M9",  413.48,   29.80], ["M9",  413.48,   35.80], ["M9",  413.48,   41.80],
  ["M9",  456.68,   29.80], ["M9",  456.68,   35.80], ["M9",  456.68,   41.80],
  ["M9",   24.68,   73.00], ["M9",   24.68,   79.00], ["M9",   24.68,   85.00],
  ["M9",   67.88,   73.00], ["M9",   67.88,   79.00], ["M9",   67.88,   85.00],
  ["M9",  111.08,   73.00], ["M9",  111.08,   79.00], ["M9",  111.08,   85.00],
  ["M9",  154.28,   73.00], ["M9",  154.28,   79.00], ["M9",  154.28,   85.00],
  ["M9",  197.48,   73.00], ["M9",  197.48,   79.00], ["M9",  197.48,   85.00],
  ["M9",  240.68,   73.00], ["M9",  240.68,   79.00], ["M9",  240.68,   85.00],
  ["M9",  283.88,   73.00], ["M9",  283.88,   79.00], ["M9",  283.88,   85.00],
  ["M9",  327.08,   73.00], ["M9",  327.08,   79.00], ["M9",  327.08,   85.00],
  ["M9",  370.28,   73.00], ["M9",  370.28,   79.00], ["M9",  370.28,   85.00],
  ["M9",  413.48,   73.00], ["M9",  413.48,   79.00], ["M9",  413.48,   85.00],
  ["M9",  456.68,   73.00], ["M9",  456.68,   79.00], ["M9",  456.68,   85.00],
  ["M9",   24.68,  116.20], ["M9",   24.68,  122.20], ["M9",   24.68,  128.20],
  ["M9",   67.88,  116.20], ["M9",   67.88,  122.20], ["M9",   67.88,  128.20],
  ["M9",  111.08,  116.20], ["M9",  111.08,  122.20], ["M9",  111.08,  128.20],
  ["M9",  154.28,  116.20], ["M9",  154.28,  122.20], ["M9",  154.28,  128.20],
  ["M9",  197.48,  116.20], ["M9",  197.48,  122.20], ["M9",  197.48,  128.20],
  ["M9",  240.68,  116.20], ["M9",  240.68,  122.20], ["M9",  240.68,  128.20],
  ["M9",  283.88,  116.20], ["M9",  283.88,  122.20], ["M9",  283.88,  128.20],
  ["M9",  327.08,  116.20], ["M9",  327.08,  122.20], ["M9",  327.08,  128.20],
  ["M9",  370.28,  116.20], ["M9",  370.28,  122.20], ["M9",  370.28,  128.20],
  ["M9",  413.48,  116.20], ["M9",  413.48,  122.20], ["M9",  413.48,  128.20],
  ["M9",  456.68,  116.20], ["M9",  456.68,  122.20], ["M9",  456.68,  128.20],
  ["M9",   24.68,  159.40], ["M9",   24.68,  165.40], ["M9",   24.68,  171.40],
  ["M9",   67.88,  159.40], ["M9",   67.88,  165.40], ["M9",   67.88,  171.40],
  ["M9",  111.08,  159.40], ["M9",  111.08,  165.40], ["M9",  111.08,  171.40],
  ["M9",  154.28,  159.40], ["M9",  154.28,  165.40], ["M9",  154.28,  171.40],
  ["M9",  197.48,  159.40], ["M9",  197.48,  165.40], ["M9",  197.48,  171.40],
  ["M9",  240.68,  159.40], ["M9",  240.68,  165.40], ["M9",  240.68,  171.40],
  ["M9",  283.88,  159.40], ["M9",  283.88,  165.40], ["M9",  283.88,  171.40],
  ["M9",  327.08,  159.40], ["M9",  327.08,  165.40], ["M9",  327.08,  171.40],
  ["M9",  370.28,  159.40], ["M9",  370.28,  165.40], ["M9",  370.28,  171.40],
  ["M9",  413.48,  159.40], ["M9",  413.48,  165.40], ["M9",  413.48,  171.40],
  ["M9",  456.68,  159.40], ["M9",  456.68,  165.40], ["M9",  456.68,  171.40],
  ["M9",   24.68,  202.60], ["M9",   24.68,  208.60], ["M9",   24.68,  214.60],
  ["M9",   67.88,  202.60], ["M9",   67.88,  208.60], ["M9",   67.88,  214.60],
  ["M9",  111.08,  202.60], ["M9",  111.08,  208.60], ["M9",  111.08,  214.60],
  ["M9",  154.28,  202.60], ["M9",  154.28,  208.60], ["M9",  154.28,  214.60],
  ["M9",  197.48,  202.60], ["M9",  197.48,  208.60], ["M9",  197.48,  214.60],
  ["M9",  240.68,  202.60], ["M9",  240.68,  208.60], ["M9",  240.68,  214.60],
  ["M9",  283.88,  202.60], ["M9",  283.88,  208.60], ["M9",  283.88,  214.60],
  ["M9",  327.08,  202.60], ["M9",  327.08,  208.60], ["M9",  327.08,  214.60],
  ["M9",  370.28,  202.60], ["M9",  370.28,  208.60], ["M9",  370.28,  214.60],
  ["M9",  413.48,  202.60], ["M9",  413.48,  208.60], ["M9",  413.48,  214.60],
  ["M9",  456.68,  202.60], ["M9",  456.68,  208.60], ["M9",  456.68,  214.60],
  ["M9",   24.68,  245.80], ["M9",   24.68,  251.80], ["M9",   24.68,  257.80],
  ["M9",   67.88,  245.80], ["M9",   67.88,  251.80], ["M9",   67.88,  257.80],
  ["M9",  111.08,  245.80], ["M9",  111.08,  251.80], ["M9",  111.08,  257.80],
  ["M9",  154.28,  245.80], ["M9",  154.28,  251.80], ["M9",  154.28,  257.80],
  ["M9",  197.48,  245.80], ["M9",  197.48,  251.80], ["M9",  197.48,  257.80],
  ["M9",  240.68,  245.80], ["M9",  240.68,  251.80], ["M9",  240.68,  257.80],
  ["M9",  283.88,  245.80], ["M9",  283.88,  251.80], ["M9",  283.88,  257.80],
  ["M9",  327.08,  245.80], ["M9",  327.08,  251.80], ["M9",  327.08,  257.80],
  ["M9",  370.28,  245.80], ["M9",  370.28,  251.80], ["M9",  370.28,  257.80],
  ["M9",  413.48,  245.80], ["M9",  413.48,  251.80], ["M9",  413.48,  257.80],
  ["M9",  456.68,  245.80], ["M9",  456.68,  251.80], ["M9",  456.68,  257.80],
  ["M9",   24.68,  289.00], ["M9",   24.68,  295.00], ["M9",   24.68,  301.00],
  ["M9",   67.88,  289.00], ["M9",   67.88,  295.00], ["M9",   67.88,  301.00],
  ["M9",  111.08,  289.00], ["M9",  111.08,  295.00], ["M9",  111.08,  301.00],
  ["M9",  154.28,  289.00], ["M9",  154.28,  295.00], ["M9",  154.28,  301.00],
  ["M9",  197.48,  289.00], ["M9",  197.48,  295.00], ["M9",  197.48,  301.00],
  ["M9",  240.68,  289.00], ["M9",  240.68,  295.00], ["M9",  240.68,  301.00],
  ["M9",  283.88,  289.00], ["M9",  283.88,  295.00], ["M9",  283.88,  301.00],
  ["M9",  327.08,  289.00], ["M9",  327.08,  295.00], ["M9",  327.08,  301.00],
  ["M9",  370.28,  289.00], ["M9",  370.28,  295.00], ["M9",  370.28,  301.00],
  ["M9",  413.48,  289.00], ["M9",  413.48,  295.00], ["M9",  413.48,  301.00],
  ["M9",  456.68,  289.00], ["M9",  456.68,  295.00], ["M9",  456.68,  301.00],
  ["M9",   24.68,  332.20], ["M9",   24.68,  338.20], ["M9",   24.68,  344.20],
  ["M9",   67.88,  332.20], ["M9",   67.88,  338.20], ["M9",   67.88,  344.20],
  ["M9",  111.08,  332.20], ["M9",  111.08,  338.20], ["M9",  111.08,  344.20],
  ["M9",  154.28,  332.20], ["M9",  154.28,  338.20], ["M9",  154.28,  344.20],
  ["M9",  197.48,  332.20], ["M9",  197.48,  338.20], ["M9",  197.48,  344.20],
  ["M9",  240.68,  332.20], ["M9",  240.68,  338.20], ["M9",  240.68,  344.20],
  ["M9",  283.88,  332.20], ["M9",  283.88,  338.20], ["M9",  283.88,  344.20],
  ["M9",  327.08,  332.20], ["M9",  327.08,  338.20], ["M9",  327.08,  344.20],
  ["M9",  370.28,  332.20], ["M9",  370.28,  338.20], ["M9",  370.28,  344.20],
  ["M9",  413.48,  332.20], ["M9",  413.48,  338.20], ["M9",  413.48,  344.20],
  ["M9",  456.68,  332.20], ["M9",  456.68,  338.20], ["M9",  456.68,  344.20],
  ["M9",   24.68,  375.40], ["M9",   24.68,  381.40], ["M9",   24.68,  387.40],
  ["M9",   67.88,  375.40], ["M9",   67.88,  381.40], ["M9",   67.88,  387.40],
  ["M9",  111.08,  375.40], ["M9",  111.08,  381.40], ["M9",  111.08,  387.40],
  ["M9",  154.28,  375.40], ["M9",  154.28,  381.40], ["M9",  154.28,  387.40],
  ["M9",  197.48,  375.40], ["M9",  197.48,  381.40], ["M9",  197.48,  387.40],
  ["M9",  240.68,  375.40], ["M9",  240.68,  381.40], ["M9",  240.68,  387.40],
  ["M9",  283.88,  375.40], ["M9",  283.88,  381.40], ["M9",  283.88,  387.40],
  ["M9",  327.08,  375.40], ["M9",  327.08,  381.40], ["M9",  327.08,  387.40],
  ["M9",  370.28,  375.40], ["M9",  370.28,  381.40], ["M9",  370.28,  387.40],
  ["M9",  413.48,  375.40], ["M9",  413.48,  381.40], ["M9",  413.48,  387.40],
  ["M9",  456.68,  375.40], ["M9",  456.68,  381.40], ["M9",  456.68,  387.40],
  ["M9",   24.68,  418.60], ["M9",   24.68,  424.60], ["M9",   24.68,  430.60],
  ["M9",   67.88,  418.60], ["M9",   67.88,  424.60], ["M9",   67.88,  430.60],
  ["M9",  111.08,  418.60], ["M9",  111.08,  424.60], ["M9",  111.08,  430.60],
  ["M9",  154.28,  418.60], ["M9",  154.28,  424.60], ["M9",  154.28,  430.60],
  ["M9",  197.48,  418.60], ["M9",  197.48,  424.60], ["M9",  197.48,  430.60],
  ["M9",  240.68,  418.60], ["M9",  240.68,  424.60], ["M9",  240.68,  430.60],
  ["M9",  283.88,  418.60], ["M9",  283.88,  424.60], ["M9",  283.88,  430.60],
  ["M9",  327.08,  418.60], ["M9",  327.08,  424.60], ["M9",  327.08,  430.60],
  ["M9",  370.28,  418.60], ["M9",  370.28,  424.60], ["M9",  370.28,  430.60],
  ["M9",  413.48,  418.60], ["M9",  413.48,  424.60], ["M9",  413.48,  430.60],
  ["M9",  456.68,  418.60], ["M9",  456.68,  424.60], ["M9",  456.68,  430.60]
]
