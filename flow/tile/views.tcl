# ----------------------------------------------------------------------------
# views.tcl : tile abstract and timing model, one view a session
# ----------------------------------------------------------------------------
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set out_dir   $::env(TILE_OUT)
set view      $::env(TILE_VIEW)
set view_dir  $out_dir/views
file mkdir $view_dir
source $flow_dir/tile/settings.tcl

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every signal layer of the tile is closed to the engine but for the pins,
# because the tile's own routing will fill them. M7 and above stay free.
if {$view eq "lef"} {
  read_db $out_dir/place.odb
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  foreach name $tile_keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/gas_tile.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# One corner a session, or every model takes the slow clock-to-output. The
# constraints are read without a driving cell, so that the engine counts its
# own drivers once.
set corner $view
set platform_read liberty
source $flow_dir/common/platform.tcl
read_db $out_dir/place.odb
set ::env(TILE_VIEWS) 1
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $tile_signal_layers
estimate_parasitics -placement
write_timing_model -library_name gas_tile_$corner -cell_name gas_tile $view_dir/gas_tile_$corner.lib
