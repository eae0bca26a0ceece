# ----------------------------------------------------------------------------
# engine_eco.toml : sign-off configuration of the engine ECO
# ----------------------------------------------------------------------------
# The engine level itself: the lock holds its limits, and its record and
# pending rows apply to the engine after the ECO
name    = "engine"
include = ["signoff/engine.limits.toml", "signoff/engine_power.toml"]
design  = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/synth/gas_engine.v"
def   = "build/eco/final/gas_engine.def"
gds   = "build/eco/final/gas_engine.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.3
# ----------------------------------------------------------------------------
# The start is release 1.3's engine, rebuilt by the same make signoff. The
# ECO connects spares in metal and vias alone, so every cell, place, pin and
# the outline stay, and the layers that the router does not use (V0 below
# M1, V7 and up above the top signal layer) keep every shape. M1 to M7 and
# their vias change with the patched nets, and the netlist, logic and clock
# tree change with the function.
[frozen]
start  = "build/engine/final/gas_engine.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a late change to the function, made by a metal-only ECO on the routed engine of the last release"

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_command_cdc.toggle_q", "u_status_cdc.toggle_q", "u_phase_ctrl.busy_q"]
reason = "the command and completion toggles and the core's busy level each enter a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset_sync.second_stage", "u_core_reset_sync.second_stage",
          "u_apb_reset_to_core.second_stage", "u_core_reset_to_apb.second_stage"]
reason = "each synchronized reset, and its copy returned to its own domain, is read in the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_command_cdc.data_q", "u_apb_regs.teleport_q", "u_apb_regs.init_rank_q", "u_apb_regs.damping_q"]
reason = "command and configuration words are held static from the command toggle on, and the core takes them only in the cycle that its synchronized toggle flags the command"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.data_q"]
reason = "completion data is held from the completion toggle on, and the APB registers take it only in the cycle that its synchronized toggle flags the completion"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
modes  = ["func"]
reason = "scan data is not taken in the functional mode: scan_en at 0 holds every scan multiplexer, the tiles' too, on functional data"

# ----------------------------------------------------------------------------
# Scan and unread bits
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after placement; the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "the registers are 32-bit words at byte addresses, and the interface ignores paddr[1:0]"
