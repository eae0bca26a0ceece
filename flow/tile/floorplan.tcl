# ----------------------------------------------------------------------------
# floorplan.tcl : tile outline, keep-out, pins, taps and grid
# ----------------------------------------------------------------------------
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set netlist   $::env(TILE_NETLIST)
set out_dir   $::env(TILE_OUT)
source $flow_dir/tile/settings.tcl
source $flow_dir/common/platform.tcl

read_verilog $netlist
link_design gas_tile
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the synthesized cells at the starting utilization, over the
# area that cells may use, so the keep-out comes on top.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set keepout_area [expr {$tile_keepout_size * $tile_keepout_size}]
set core_target  [expr {$cell_area / $tile_utilization + $keepout_area}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# Width rounds up to whole sites and height to an even number of rows, so a
# copy mirrored about x (the north row of tiles) keeps its rails in step
# with the engine's rows.
set core_width  [expr {$site_width * ceil(sqrt($core_target / $tile_aspect_ratio) / $site_width)}]
set core_rows   [expr {2 * round($core_target / $core_width / $row_height / 2.0)}]
set core_height [expr {$row_height * $core_rows}]
while {$core_width * $core_height < $core_target} {
  set core_width [expr {$core_width + $site_width}]
}

set margin_x [expr {$site_width * round($tile_core_margin / $site_width)}]
set margin_y [expr {$row_height * round($tile_core_margin / $row_height)}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set utilization [expr {$cell_area / ($core_width * $core_height - $keepout_area)}]
puts [format "tile: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
        $cell_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

# ----------------------------------------------------------------------------
# Keep-out for the thermal sensor and process monitor
# ----------------------------------------------------------------------------
# Placed toward the inner edge and west of the middle, away from the sum-bank
# pins and the accumulate loop that packs against the south-east edge.
set keepout_x1 [expr {$site_width * round(($margin_x + $core_width * $tile_keepout_center_x - $tile_keepout_size / 2) / $site_width)}]
set keepout_y1 [expr {$row_height * round(($margin_y + $core_height * $tile_keepout_center_y - $tile_keepout_size / 2) / $row_height)}]
set keepout_x2 [expr {$keepout_x1 + $tile_keepout_size}]
set keepout_y2 [expr {$keepout_y1 + $tile_keepout_size}]
set keepout_box [lmap value [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2] {expr {round($value * $dbu)}}]

odb::dbBlockage_create $block {*}$keepout_box
foreach name $tile_keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keepout_box
}

# Rows through the keep-out, and those within the halo above and below, are
# split around it, so that no tap or filler lands inside. The grid drops the
# rails that touch the obstruction, which would leave a row beside it unfed.
set halo [expr {round($tile_keepout_halo * $dbu)}]
lassign $keepout_box box_x1 box_y1 box_x2 box_y2
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $box_y1 - $halo || [$row_box yMin] >= $box_y2 + $halo} {
    continue
  }
  set name   [$row getName]
  set orient [$row getOrient]
  set step   [$row getSpacing]
  set row_x1 [$row_box xMin]
  set row_x2 [$row_box xMax]
  set row_y  [$row_box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($box_x1 - $halo - $row_x1) / $step}]
  set east_x     [expr {$row_x1 + $step * int(ceil(double($box_x2 + $halo - $row_x1) / $step))}]
  set east_sites [expr {($row_x2 - $east_x) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set ports_file $out_dir/ports.txt
set ports [open $ports_file w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $ports "[$bterm getName] [$bterm getIoType]"
}
close $ports

set track_args {}
foreach name [concat $tile_pin_layers_ns $tile_pin_layers_we] {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
  if {[$grid getNumGridPatternsX] > 0 && [lsearch $tile_pin_layers_ns $name] >= 0} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  lappend track_args [format "%s:%.4f:%.4f" $name [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

set pins_file $out_dir/pins.tcl
puts [exec python3 $flow_dir/tile/pins.py --ports $ports_file \
        --die 0 0 $die_width $die_height --tracks {*}$track_args \
        --ns-layers {*}$tile_pin_layers_ns --we-layers {*}$tile_pin_layers_we \
        --slot $tile_pin_slot --chains $tile_scan_chains --output $pins_file]
source $pins_file

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
tapcell -distance $tile_tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Group rRcC stands at the centre of grid cell R (rows from the south) and C
# (columns from the west). The outline was sized without them.
set spare_groups {}
for {set row 0} {$row < $tile_spare_grid} {incr row} {
  for {set column 0} {$column < $tile_spare_grid} {incr column} {
    lappend spare_groups r${row}c${column} \
      [expr {$margin_x + $core_width * ($column + 0.5) / $tile_spare_grid}] \
      [expr {$margin_y + $core_height * ($row + 0.5) / $tile_spare_grid}]
  }
}
set spare_mix          $tile_spare_mix
set spare_row_width    $tile_spare_row_width
set spare_block_margin $tile_spare_margin
set spare_list         $out_dir/spares.txt
source $flow_dir/common/spares.tcl

source $flow_dir/tile/pdn.tcl

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
