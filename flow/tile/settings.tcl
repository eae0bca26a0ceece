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
set tile_pin_layers_we    {M4 M6}
set tile_pin_slot         0.144

# ----------------------------------------------------------------------------
# Routing and grid
# ----------------------------------------------------------------------------
# M1 carries the cells' pins and rails, so signals start on M2.
set tile_signal_layers    M2-M6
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
# Placement
# ----------------------------------------------------------------------------
set tile_place_density    0.70
set tile_place_seed       1
