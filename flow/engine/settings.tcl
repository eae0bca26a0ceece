# ----------------------------------------------------------------------------
# settings.tcl : engine floorplan, grid, scan and placement settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set engine_channel             12.0
set engine_core_margin         1.08
# The gap between a rank macro and its tile carries the routes along the
# band past the macro, where the SRAM closes M1 to M4.
set engine_macro_gap           6.48
set engine_macro_halo_x        0.54
set engine_macro_halo_y        0.54
set engine_corridor_min        3.24
set engine_hold_buffers        5
set engine_hold_buffer_cell    BUFx2_ASAP7_75t_R
set engine_corridor_use        0.50
set engine_top_use             0.45
set engine_repair_growth       0.15
set engine_region_rounds       6
set engine_region_fanout       16

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set engine_pin_layer_h         M4
set engine_pin_layer_v         M5
set engine_pin_corner          2.0

# ----------------------------------------------------------------------------
# Routing and grid
# ----------------------------------------------------------------------------
set engine_signal_layers       M2-M7
set engine_tap_distance        25
set engine_bump_pitch          50.0
set engine_bump_pad            16.0
set engine_mesh_width          1.6
set engine_mesh_pitch          10.0
set engine_strap_width         0.544
set engine_strap_pitch         10.8
set engine_macro_strap_width   0.12
set engine_macro_strap_pitch   2.16

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set engine_scan_first_chain    32
set engine_scan_core_chains    7
set engine_scan_apb_chains     1
set engine_scan_lane_height    2.0
set engine_scan_exclude        {*reset_sync*}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups in the west control region, in each band slot west and east of its
# SRAMs, in the channel between the rows and in the gaps between tiles, each
# with the mix below (kind, master, count) in a stretch of at most this
# width.
set engine_spare_west_groups  4
set engine_spare_row_width    5.0
set engine_spare_margin       0.54
# West group 1 stands this far below the channel, beside the gated pclk
# leaf. Its scan flip-flops take pclk and its asynchronous reset one clk,
# in the order of the mix. Elsewhere every spare flip-flop takes clk, on
# the nearest gated clk leaf.
set engine_spare_pclk_group   1
set engine_spare_pclk_gap     10.0
set engine_spare_clocks       {west1 {pclk pclk clk} * clk}
set engine_spare_mix {
  sdfh   SDFHx1_ASAP7_75t_R       2
  dffasr DFFASRHQNx1_ASAP7_75t_R  1
  nand2  NAND2x1_ASAP7_75t_R      4
  nor2   NOR2x1_ASAP7_75t_R       4
  inv    INVx1_ASAP7_75t_R        4
  buf    BUFx2_ASAP7_75t_R        2
  ao21   AO21x1_ASAP7_75t_R       2
  oa21   OA21x2_ASAP7_75t_R       2
  ao22   AO22x1_ASAP7_75t_R       2
  oa22   OA22x2_ASAP7_75t_R       2
  xor2   XOR2x1_ASAP7_75t_R       2
  tielo  TIELOx1_ASAP7_75t_R      1
  tiehi  TIEHIx1_ASAP7_75t_R      1
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set engine_place_density       0.55
set engine_place_seed          1
