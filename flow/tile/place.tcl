# ----------------------------------------------------------------------------
# place.tcl : tile scan insertion and timing-driven placement
# ----------------------------------------------------------------------------
set flow_dir    [file dirname [file dirname [file normalize [info script]]]]
set out_dir     $::env(TILE_OUT)
set report_dir  $out_dir/reports
set sdc_file    $::env(TILE_SDC)
file mkdir $report_dir
source $flow_dir/tile/settings.tcl
set platform_read liberty
source $flow_dir/common/platform.tcl

read_db $out_dir/floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $tile_signal_layers

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
set scan_enable_port scan_en
set scan_exclude     $tile_scan_exclude
source $flow_dir/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Clock gates at the clock root
# ----------------------------------------------------------------------------
# Left to the placer, the scatter and apply gates follow their enable logic
# to the far corner of the tile, and their trees start there. They are held
# fixed just inside the clock pin through global placement, which draws the
# enable logic toward them, and are legalized with the other cells after.
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set clock_box  [[$block findBTerm clk] getBBox]
set clock_x    [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set gate_y     [expr {[[$block getCoreArea] yMax] - round($tile_clock_gate_depth * $dbu)}]
set gate_gap   [expr {round($tile_clock_gate_gap * $dbu)}]
set clock_gates {}
foreach pattern $tile_root_clock_gates {
  set found [get_cells -quiet -filter "ref_name =~ ICG*" $pattern]
  if {[llength $found] != 1} {
    error "place.tcl: [llength $found] clock gates match $pattern, one expected"
  }
  lappend clock_gates [sta::sta_to_db_inst $found]
}

set gate_x [expr {$clock_x - ([llength $clock_gates] * $gate_gap) / 2}]
foreach inst $clock_gates {
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $gate_y && [$row_box yMax] > $gate_y
        && [$row_box xMin] <= $gate_x && [$row_box xMax] > $gate_x} {
      set step [$row getSpacing]
      set x [expr {[$row_box xMin] + $step * (($gate_x - [$row_box xMin]) / $step)}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      puts [format "clock gate: %s at %.3f %.3f um" [$inst getName] [expr {double($x) / $dbu}] \
              [expr {double([$row_box yMin]) / $dbu}]]
      break
    }
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "place.tcl: no row for clock gate [$inst getName] at the clock pin"
  }
  set gate_x [expr {$gate_x + $gate_gap}]
}

# ----------------------------------------------------------------------------
# Global placement and chains
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $tile_place_density -random_seed $tile_place_seed
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}

set scan_chains      $tile_scan_chains
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_chain_file  $out_dir/scan_chains.txt
set scan_lane_height $tile_scan_lane_height
source $flow_dir/common/scan_stitch.tcl

estimate_parasitics -placement
report_wns              > $report_dir/global_place_wns.txt
report_tns              > $report_dir/global_place_tns.txt
report_worst_slack -max > $report_dir/global_place_setup_slack.txt

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en at 0, and a net under case analysis
# keeps all its loads in repair. The case is lifted for the repair alone, so
# that the enable of about 2,900 scan pins always gets a buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The clock is ideal until the tree is built.
estimate_parasitics -placement
report_wns                                                > $report_dir/place_wns.txt
report_tns                                                > $report_dir/place_tns.txt
report_worst_slack -max                                   > $report_dir/place_setup_slack.txt
report_worst_slack -min                                   > $report_dir/place_hold_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1                     > $report_dir/place_paths.txt
report_checks -path_delay max -format end -group_path_count 400 > $report_dir/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_design_area                                        > $report_dir/place_area.txt
report_cell_usage                                         > $report_dir/place_cells.txt

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db  $out_dir/place.odb
write_def $out_dir/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/place.v
