# ----------------------------------------------------------------------------
# engine.toml : sign-off configuration of the engine level
# ----------------------------------------------------------------------------
include = "signoff/engine.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/engine/synth/gas_engine.v"
def   = "build/engine/final/gas_engine.def"
gds   = "build/engine/final/gas_engine.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "gas_tile"
lef  = "build/tile/views/gas_tile.lef"
gds  = "build/tile/final/gas_tile.gds"
lib  = { slow = "build/tile/views/gas_tile_SS.lib", typical = "build/tile/views/gas_tile_TT.lib", fast = "build/tile/views/gas_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "both resets assert asynchronously and release through two-stage synchronizers"
