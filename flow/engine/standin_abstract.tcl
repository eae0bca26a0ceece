# ----------------------------------------------------------------------------
# standin_abstract.tcl : placeholder tile abstract from the tile floorplan
# ----------------------------------------------------------------------------
# Used only until the tile's own views exist. The floorplan is the tile's
# own script run on a synthesized tile, so size, pins and supply straps are
# those that the tile will have before placement.
set standin_dir $::env(STANDIN_DIR)
set platform_read lef
source flow/common/platform.tcl
read_db $standin_dir/tile/floorplan.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $standin_dir/gas_tile.lef
