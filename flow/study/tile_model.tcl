# ----------------------------------------------------------------------------
# tile_model.tcl : tile timing model from the placed tile
# ----------------------------------------------------------------------------
# Written from placement, before the tile has a clock tree or routes, as the
# engine's stand-in is written from the synthesized tile. The wires are the
# placement's estimates and the clock is ideal, so the model carries no
# insertion delay.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set corner   $::env(CORNER)
set view_dir $::env(TILE_VIEW_DIR)
file mkdir $view_dir
source $flow_dir/tile/settings.tcl
set platform_read liberty
source $flow_dir/common/platform.tcl

read_db $::env(TILE_DB)

# Without driving cells, so that the engine counts its own drivers once
set ::env(TILE_VIEWS) 1
read_sdc $::env(TILE_SDC)
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_routing_layers -signal $tile_signal_layers
estimate_parasitics -placement

write_timing_model -library_name gas_tile_$corner -cell_name gas_tile $view_dir/gas_tile_$corner.lib
