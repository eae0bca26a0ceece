# ----------------------------------------------------------------------------
# floorplan.tcl : engine die, tiles, SRAMs, scan cells, pins, taps and grid
# ----------------------------------------------------------------------------
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir  $::env(ENGINE_OUT)
set work_dir $out_dir/floorplan
file mkdir $work_dir
source $flow_dir/engine/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/engine/views.tcl

read_verilog $::env(ENGINE_NETLIST)
link_design gas_engine

# Settings of the layout tool that its database keeps for every stage
if {[info exists ::env(LAYOUT_TOOL_SETUP)]} {
  source $::env(LAYOUT_TOOL_SETUP)
}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set tile_master [$db findMaster gas_tile]
set rank_master [$db findMaster fakeram_256x64]
set sum_master  [$db findMaster fakeregfile_128x64]

# West to east extent of each bank's pins on the tile's outer edge
set pin_extents {}
foreach group {rank sum0 sum1} {
  set low  1e9
  set high -1e9
  foreach mterm [$tile_master getMTerms] {
    if {![string match "${group}_*" [$mterm getName]]} {
      continue
    }
    set box  [$mterm getBBox]
    set low  [expr {min($low, [microns [$box xMin]])}]
    set high [expr {max($high, [microns [$box xMax]])}]
  }
  lappend pin_extents [format "%s:%.3f:%.3f" $group $low $high]
}

# Hold buffers go on the data, address and enable inputs, not on the clocks.
set macro_inputs {}
foreach master [list $rank_master $sum_master] {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk [$mterm getName]]} {
      incr count
    }
  }
  lappend macro_inputs $count
}

# ----------------------------------------------------------------------------
# Cell area by instance
# ----------------------------------------------------------------------------
# Each flip-flop counts with the area of its scan twin, which it takes below.
set cells_file $work_dir/cells.txt
set cells [open $cells_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set scan_area $area
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    set scan_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  puts $cells [format "%s %.5f %.5f" [$inst getName] $area $scan_area]
}
close $cells

set buffer [$db findMaster $engine_hold_buffer_cell]
set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]

# ----------------------------------------------------------------------------
# Die and slots
# ----------------------------------------------------------------------------
set geometry_file $work_dir/geometry.tcl
puts [exec python3 $flow_dir/engine/die_size.py --settings $flow_dir/engine/settings.tcl \
        --cells $cells_file \
        --tile [microns [$tile_master getWidth]] [microns [$tile_master getHeight]] \
        --rank [microns [$rank_master getWidth]] [microns [$rank_master getHeight]] \
        --sum  [microns [$sum_master getWidth]] [microns [$sum_master getHeight]] \
        --tile-pins {*}$pin_extents --macro-inputs {*}$macro_inputs \
        --buffer-area $buffer_area --output $geometry_file]
source $geometry_file

initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles and SRAMs
# ----------------------------------------------------------------------------
# Tile t stands in column t mod 4, the south row R0 and the north row MX, so
# that every outer edge faces its band. Its three SRAMs stand in its slot of
# that band, in R0 or MY only.
set placed 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "gas_tile" && [regexp {^u_tile(\d)$} $name -> tile]} {
    lassign $tile_place($tile) x y orient
  } elseif {$master in $sram_masters && [regexp {^u_mem(\d)\.(u_rank|u_sum0|u_sum1)\.u_macro$} $name -> tile bank]} {
    lassign $macro_place($tile,$bank) x y orient
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan.tcl: block $name ($master) has no place"
  } else {
    continue
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 32} {
  error "floorplan.tcl: $placed tiles and SRAMs placed, 32 expected"
}

# ----------------------------------------------------------------------------
# Scan flip-flops and regions
# ----------------------------------------------------------------------------
# The swap makes new instances, so the regions take them after it.
set scan_enable_port scan_en
set scan_exclude     $engine_scan_exclude
source $::env(ENGINE_SCAN_SWAP)
source $flow_dir/engine/regions.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Lane t of both streams enters the south edge in front of tile t's column.
# APB, interrupt, clocks, resets and scan are on the west edge, with the core
# clock at the channel between the rows, where its trunk runs east.
for {set tile 0} {$tile < 8} {incr tile} {
  lassign $slot_box($tile) low high
  set lane {}
  foreach bus {edge_data result_data} {
    for {set bit [expr {64 * $tile}]} {$bit < 64 * ($tile + 1)} {incr bit} {
      lappend lane "$bus\[$bit\]"
    }
  }
  foreach bus {edge_valid edge_ready result_valid result_ready} {
    lappend lane "$bus\[$tile\]"
  }
  set_io_pin_constraint -pin_names [get_ports $lane] -region bottom:$low-[expr {min($high, [lindex $die_box 2] - $engine_pin_corner)}]
}
set west_ports [get_ports {paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr irq
                           rst_n pclk presetn scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pin -pin_name clk -layer $engine_pin_layer_h -location [list 0 $clock_y] -force_to_die_boundary
place_pins -hor_layers $engine_pin_layer_h -ver_layers $engine_pin_layer_v -corner_avoidance $engine_pin_corner

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
tapcell -distance $engine_tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $engine_macro_halo_x \
  -halo_width_y $engine_macro_halo_y

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# westN up the west control region; slotTw west of the SRAMs in slot T at
# the band's mid-height, and slotTe in the pocket between the sum banks and
# the die edge; chanC in the channel between the rows at the middle of
# column C; gapN between the tiles of a row, the south row first.
set spare_groups {}
lassign $west_box west_x1 west_y1 west_x2 west_y2
lassign $row_channel channel_x1 channel_y1 channel_x2 channel_y2
for {set index 0} {$index < $engine_spare_west_groups} {incr index} {
  set west_y [expr {$west_y1 + ($west_y2 - $west_y1) * ($index + 0.5) / $engine_spare_west_groups}]
  # The only gated pclk leaf is the command crossing's data gate, which the
  # placer puts between the APB block and the channel's command registers.
  # The group whose flip-flops take pclk stands there, so that their clock
  # pins hang on short stubs of that leaf.
  if {$index == $engine_spare_pclk_group} {
    set west_y [expr {$channel_y1 - $engine_spare_pclk_gap}]
  }
  lappend spare_groups west$index [expr {($west_x1 + $west_x2) / 2}] $west_y
}
# The east group keeps out of the output queue's logic, which fills the slot
# east of the sum banks and holds the engine's worst setup paths.
set sum_height [microns [$sum_master getHeight]]
for {set tile 0} {$tile < 8} {incr tile} {
  lassign $slot_box($tile) slot_x1 slot_x2
  lassign [expr {$tile < 4 ? $south_band : $north_band}] band_x1 band_y1 band_x2 band_y2
  set band_y [expr {($band_y1 + $band_y2) / 2}]
  set rank_x [lindex $macro_place($tile,u_rank) 0]
  lassign $macro_place($tile,u_sum0) sum_x1 sum_y1
  set sum_x2 [expr {[lindex $macro_place($tile,u_sum1) 0] + [microns [$sum_master getWidth]]}]
  if {$tile < 4} {
    set pocket_y [expr {($band_y1 + $sum_y1) / 2}]
  } else {
    set pocket_y [expr {($sum_y1 + $sum_height + $band_y2) / 2}]
  }
  lappend spare_groups slot${tile}w [expr {($slot_x1 + $rank_x) / 2}] $band_y
  lappend spare_groups slot${tile}e [expr {($sum_x1 + $sum_x2) / 2}] $pocket_y
}
for {set column 0} {$column < 4} {incr column} {
  lappend spare_groups chan$column [expr {[lindex $tile_place($column) 0] + $tile_width / 2}] \
    [expr {($channel_y1 + $channel_y2) / 2}]
}
set gap 0
foreach row {0 4} {
  for {set column 0} {$column < 3} {incr column} {
    lassign $tile_place([expr {$row + $column}]) tile_x tile_y
    set next_x [lindex $tile_place([expr {$row + $column + 1}]) 0]
    lappend spare_groups gap$gap [expr {($tile_x + $tile_width + $next_x) / 2}] [expr {$tile_y + $tile_height / 2}]
    incr gap
  }
}
set spare_mix          $engine_spare_mix
set spare_row_width    $engine_spare_row_width
set spare_block_margin $engine_spare_margin
set spare_list         $out_dir/spares.txt
source $flow_dir/common/spares.tcl

source $flow_dir/engine/pdn.tcl

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
