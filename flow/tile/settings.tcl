# ----------------------------------------------------------------------------
# settings.tcl : tile floorplan, grid, scan and placement settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set tile_utilization      0.58
set tile_aspect_ratio     1.0
set tile_core_margin      1.08
set tile_keepout_size     12.0
# Keep-out centre as shares of the core's width and height.
set tile_keepout_center_x 0.30
set tile_keepout_center_y 0.74
set tile_keepout_layers   {M1 M2 M3 M4 M5 M6}
set tile_keepout_halo     0.54

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set tile_pin_layers_ns    {M3 M5}
# One layer on the west edge keeps its pins on track in the mirrored row.
set tile_pin_layers_we    {M6}
set tile_pin_slot         0.144

# ----------------------------------------------------------------------------
# Routing and grid
# ----------------------------------------------------------------------------
# M1 carries the cells' pins and rails, so signals start on M2.
set tile_signal_layers    M2-M6
set tile_clock_layers     M4-M6
set tile_supply_pin_layer M6
set tile_tap_distance     25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set tile_scan_chains      4
set tile_scan_lane_height 2.0
# The tile holds no reset synchronizer; one added later stays off the chains.
set tile_scan_exclude     {*reset_sync*}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups on a grid of this many columns and rows over the core, each with
# the mix below (kind, master, count) in a stretch of at most this width.
set tile_spare_grid       3
set tile_spare_row_width  5.0
set tile_spare_margin     0.54
set tile_spare_clocks     {* clk}
set tile_spare_mix {
  sdfh   SDFHx1_ASAP7_75t_R   2
  nand2  NAND2x1_ASAP7_75t_R  4
  nor2   NOR2x1_ASAP7_75t_R   4
  inv    INVx1_ASAP7_75t_R    4
  buf    BUFx2_ASAP7_75t_R    2
  ao21   AO21x1_ASAP7_75t_R   2
  oa21   OA21x2_ASAP7_75t_R   2
  ao22   AO22x1_ASAP7_75t_R   2
  oa22   OA22x2_ASAP7_75t_R   2
  xor2   XOR2x1_ASAP7_75t_R   2
  tielo  TIELOx1_ASAP7_75t_R  1
  tiehi  TIEHIx1_ASAP7_75t_R  1
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set tile_place_density    0.70
set tile_place_seed       1
# The root clock gates of scatter and apply stand this far inside the clock
# pin's edge, this far apart. The accumulate gates stay beside their stages.
set tile_root_clock_gates {u_scatter_gate.* u_apply_gate.*}
set tile_clock_gate_depth 1.35
set tile_clock_gate_gap   2.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers, sized for register clock pins well inside the typical
# corner's 60 ps; clusters in registers and um.
set tile_clock_root_buffer      BUFx12f_ASAP7_75t_L
set tile_clock_buffers          {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set tile_clock_cluster_size     30
set tile_clock_cluster_diameter 30

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired to this margin (ps) over the constraints' own 8 ps.
set tile_hold_margin            15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each signal layer's tracks that global routing leaves unused.
set tile_route_adjustment       0.25
# Detailed routing starts only if setup at SS is no worse than this (ps).
set tile_route_entry_slack      25
set tile_route_seed             1

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set tile_filler_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set tile_physical_cells         {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
