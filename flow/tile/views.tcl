# ----------------------------------------------------------------------------
# views.tcl : tile abstract and timing model, one view a session
# ----------------------------------------------------------------------------
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set database  $::env(TILE_DB)
set view      $::env(TILE_VIEW)
set view_dir  $::env(TILE_VIEW_DIR)
file mkdir $view_dir
source $flow_dir/tile/settings.tcl

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every signal layer of the tile is closed to the engine but for the pins,
# because the tile's own routing fills them. M7 and above stay free.
if {$view eq "lef"} {
  read_db $database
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
# own drivers once. The routed layout's extracted wires and its clock tree
# delays go into the model.
set corner $view
set platform_read liberty
source $flow_dir/common/platform.tcl
read_db $database
set ::env(TILE_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# The functional constraints hold scan_en at 0, which would leave the pin
# without arcs. The engine's shift mode times its switching through them.
unset_case_analysis [get_ports scan_en]
read_spef $::env(TILE_SPEF)
write_timing_model -library_name gas_tile_$corner -cell_name gas_tile $view_dir/gas_tile_$corner.lib
