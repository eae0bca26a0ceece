# ----------------------------------------------------------------------------
# global_route.tcl : engine global routing and timing repair on routes
# ----------------------------------------------------------------------------
set flow_dir           [file dirname [file dirname [file normalize [info script]]]]
set out_dir            $::env(ENGINE_OUT)
set report_dir         $out_dir/reports
set engine_constraints $::env(ENGINE_SDC)
file mkdir $report_dir
source $flow_dir/engine/settings.tcl
source $flow_dir/engine/layout_settings.tcl
source $flow_dir/engine/corners.tcl

read_db $out_dir/cts.odb
read_engine_constraints 1
set_engine_wires

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router stops with an error on overflow, so a database written below
# has none.
foreach {layer adjustment} $engine_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The channel between the rows holds few cells, so few of its tracks are
# needed for pin access, and its through-routes get nearly all of them.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set south  [[$block findInst u_tile0] getBBox]
set north  [[$block findInst u_tile4] getBBox]
set core   [$block getCoreArea]
set channel_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$south yMax]) / $dbu}] \
                      [expr {double([$core xMax]) / $dbu}] [expr {double([$north yMin]) / $dbu}]]
foreach {layer adjustment} $engine_channel_adjustment {
  set_global_routing_region_adjustment $channel_box -layer $layer -adjustment $adjustment
}
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_engine_stage global_route_built

# ----------------------------------------------------------------------------
# Timing repair on the routes
# ----------------------------------------------------------------------------
# Hold gets no margin here. These estimates read hold at the SRAM inputs
# about 15 ps worse than the extracted wires, and a repair to the tree's
# margin took 4,400 to 5,400 buffers that the routed layout did not need.
repair_design
repair_timing -setup

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_engine_stage global_route

write_guides $out_dir/global_route.guide
write_db  $out_dir/global_route.odb
write_def $out_dir/global_route.def
