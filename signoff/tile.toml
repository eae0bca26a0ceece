# ----------------------------------------------------------------------------
# tile.toml : sign-off configuration of the tile level
# ----------------------------------------------------------------------------
include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

[files]
synth = "build/tile/synth/gas_tile.v"
def   = "build/tile/final/gas_tile.def"
gds   = "build/tile/final/gas_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, unread bits and the power window
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after placement; the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["edge_data[44]", "edge_data[45]", "edge_data[46]", "edge_data[56]", "edge_data[57]",
          "edge_data[58]", "edge_data[59]", "edge_data[60]", "edge_data[61]"]
reason = "the source vertex's low three bits name the tile that receives the stream, and bits 61 to 56 of an edge word are zero"

# Power over the sustained scatter of the workload run (plan, section 6).
[power]
from_ns = "scatter_start_ns"
to_ns   = "scatter_end_ns"

# ----------------------------------------------------------------------------
# Port budgets, derived from the engine's floorplan (plan, section 7)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = ["sum0_rdata*", "sum1_rdata*", "rank_rdata*"]
modes    = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name      = ["sum0_ren", "sum0_raddr*", "sum0_wen", "sum0_waddr*", "sum0_wmask*", "sum0_wdata*",
             "sum1_ren", "sum1_raddr*", "sum1_wen", "sum1_waddr*", "sum1_wmask*", "sum1_wdata*",
             "rank_ce", "rank_we", "rank_addr*", "rank_wdata*"]
modes     = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros used by the engine bench around the tile
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# The tile's own port-level bench
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "gas_tile_tb"
files    = ["tests/tile/gas_tile_tb.sv"]
plusargs = ["+test=latency", "+test=exact", "+test=enables", "+test=scatter", "+test=apply", "+test=reset"]
