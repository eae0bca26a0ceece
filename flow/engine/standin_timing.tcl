# ----------------------------------------------------------------------------
# standin_timing.tcl : placeholder tile timing view for one corner
# ----------------------------------------------------------------------------
# One corner a session, because a session with several corners writes the
# slow clock-to-output into every view. The netlist is unplaced, so the
# arcs carry no wire delay.
set standin_dir $::env(STANDIN_DIR)
set corner      $::env(CORNER)
source flow/common/platform.tcl

read_verilog $standin_dir/synth/gas_tile.v
link_design gas_tile

# Without driving cells, so that the engine counts its own drivers once
set ::env(TILE_VIEWS) 1
read_sdc flow/sdc/tile_func.sdc

write_timing_model -library_name gas_tile_$corner -cell_name gas_tile $standin_dir/gas_tile_$corner.lib
