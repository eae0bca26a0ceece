# ----------------------------------------------------------------------------
# cts.tcl : tile clock tree and timing repair at both corners
# ----------------------------------------------------------------------------
set flow_dir         [file dirname [file dirname [file normalize [info script]]]]
set out_dir          $::env(TILE_OUT)
set report_dir       $out_dir/reports
set tile_constraints $::env(TILE_SDC)
file mkdir $report_dir
source $flow_dir/tile/settings.tcl
source $flow_dir/tile/corners.tcl

read_db $out_dir/place.odb
read_tile_constraints 0
set_tile_wires
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The scatter and apply gates stand at the clock pin from placement on. The
# tree builder would move them toward their registers, which leaves the wire
# up to each gate toggling in every cycle, so they are held fixed while it
# runs. The root buffer then lands beside them at the pin.
#
# No clock path slew limit is set: one at 60 ps also binds the clock port's
# own net from its BUFx2 driver, and cost 17 ps of latency and 200 hold
# buffers. The buffer list and clusters alone keep the register pins under
# 45 ps at SS.
set clock_gates {}
foreach pattern $tile_root_clock_gates {
  set inst [sta::sta_to_db_inst [get_cells -filter "ref_name =~ ICG*" $pattern]]
  $inst setPlacementStatus FIRM
  lappend clock_gates $inst
}

clock_tree_synthesis \
  -root_buf     $tile_clock_root_buffer \
  -buf_list     $tile_clock_buffers \
  -sink_clustering_size         $tile_clock_cluster_size \
  -sink_clustering_max_diameter $tile_clock_cluster_diameter

foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}

set spare_mix    $tile_spare_mix
set spare_clocks $tile_spare_clocks
source $flow_dir/common/spare_clocks.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
read_tile_constraints 1
estimate_parasitics -placement
report_tile_stage cts_built

repair_design
repair_timing -setup -hold -hold_margin $tile_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_tile_stage cts

set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set clock_box [[$block findBTerm clk] getBBox]
foreach inst $clock_gates {
  set box [$inst getBBox]
  set distance [expr {abs([$box xCenter] - [$clock_box xCenter]) + abs([$box yCenter] - [$clock_box yCenter])}]
  puts [format "clock gate: %s (%s) at %.3f %.3f um, %.1f um from the clock pin" [$inst getName] \
          [[$inst getMaster] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double($distance) / $dbu}]]
}

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def
