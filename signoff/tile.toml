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
