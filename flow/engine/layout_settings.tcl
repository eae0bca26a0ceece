# ----------------------------------------------------------------------------
# layout_settings.tcl : engine clock tree, repair, routing and fill settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers as in the tile, with a larger root for the trunk from the
# west pin; clusters in registers and um.
set engine_clock_root_buffer      BUFx16f_ASAP7_75t_L
set engine_clock_buffers          {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set engine_clock_cluster_size     30
set engine_clock_cluster_diameter 30
set engine_clock_layers           M4-M7
# Each SRAM clock gate taps the register tree this many levels above the
# nearest leaf buffer, sized to drive the macro's clock pin.
set engine_sram_clock_gate        ICGx5_ASAP7_75t_L
set engine_sram_clock_levels      2
# The core reset synchronizer taps the tree this many levels above its leaf.
# Two levels clocked it 70 ps ahead of the mean, outside the port registers'
# skew window of 58.8 ps; one level gains about 40 ps for the reset tree.
set engine_early_clock_registers  {u_core_reset_sync.*}
set engine_early_clock_levels     1
# Clock arrival targets (ps, SS). Each tile's SRAMs are clocked this far
# ahead of the tile's registers, which covers most of the macros' 50 ps
# input hold, and each edge port stage this far ahead of the mean that the
# port budgets count from, within the ports' skew window of 58.8 ps. A gate
# climbs at most the set number of taps, and a tap this much late counts as
# on time. The SRAM group gate drives the wire to its three macros' gates.
set engine_sram_clock_lead        30
set engine_port_clock_lead        25
set engine_port_clock_gates       {^g_edge_clock\\?\[\d+\\?\]\.u_gate\.u_icg$}
set engine_clock_group_gate       ICGx5_ASAP7_75t_L
set engine_clock_tap_levels       6
set engine_clock_tap_tolerance    10

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------
# Chains visit their clock leaves in lanes about this tall (um); no chain
# ends on a synchronizer's first stage.
set engine_scan_order_lane        30
set engine_scan_not_last          {*first_stage*}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired at the tree to this margin (ps) over the constraints'
# own 8 ps. Over the endpoints within 25 ps of their target, extracted hold
# at FF lay below the tree's placement estimate by 2.0 ps at the 5th
# percentile in the trial at 15 ps and by 3.7 ps in the run at 5 ps, and
# sign-off read hold 1.5 to 1.9 ps below the flow's extraction at the 1st
# percentile (engine hold repair record, section 3). The global routes add
# no hold margin, and the ECO repairs what misses on the extracted wires.
set engine_hold_margin            5

# A spare flip-flop farther than this (um) from its leaf's driver moves to
# the leaf of the nearest register of its clock on the routed database.
set engine_spare_clock_reach      30

# Setup is repaired on the routed database to this margin (ps) over the
# constraints, on the flow's extraction, which reads the engine's worst
# paths about 13 ps below the sign-off timing.
set engine_eco_setup_margin       80

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each signal layer's tracks that global routing leaves unused. The
# lower layers carry the cells' pins and their vias, so they keep more back.
set engine_route_adjustment       {M2 0.25 M3 0.20 M4 0.15 M5 0.15 M6 0.10 M7 0.10}
set engine_channel_adjustment     {M2 0.05 M3 0.05 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
# Detailed routing starts only if setup at SS is no worse than this (ps).
set engine_route_entry_slack      25
set engine_route_seed             1
set engine_route_repair_rounds    3

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# A clock pin slower than this (ps, SS) has its leaf split; the limit of
# 60 ps at TT reads about 72 ps at SS on the engine's slowest leaf.
set engine_eco_clock_slew         72
# The ECO repairs only the ends that miss hold on the extracted wires. At a
# margin of zero or more the layout tool also pads ends that meet, about
# 1,000 buffers on the routed engine, so the margin lies just under zero.
set engine_eco_hold_margin        -0.01
# The stage after the ECO repairs hold to this guard band (ps) over the
# constraints, for sign-off's spread from this flow on the fast corner.
set engine_eco_hold_guard         5
# Flat timing takes the clk ports' reference from the mean clock arrival
# over the tiles' registers too, which at FF lay 10.7 ps ahead of the top's
# own. The clk-side input ports are repaired against an edge this much
# (ps) earlier, that offset and the guard band.
set engine_eco_port_hold_guard    16

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set engine_filler_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set engine_physical_cells         {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
