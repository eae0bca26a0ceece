# ----------------------------------------------------------------------------
# place.tcl : engine scan chains and timing-driven placement
# ----------------------------------------------------------------------------
set flow_dir   [file dirname [file dirname [file normalize [info script]]]]
set out_dir    $::env(ENGINE_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
source $flow_dir/engine/settings.tcl
set platform_read liberty
source $flow_dir/common/platform.tcl
source $flow_dir/engine/views.tcl

read_db $out_dir/floorplan.odb
read_sdc $::env(ENGINE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $engine_signal_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------
# The placer weights nets by timing but leaves the netlist alone: its own
# buffering added about 3,000 more buffers than the repairs below, for no
# better slack.
global_placement -timing_driven -keep_resize_below_overflow 0 \
  -density $engine_place_density -random_seed $engine_place_seed

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# One clock domain a chain. Chains 0 to 31 each end with a segment of the
# top's clk flip-flops in the slot of their tile, behind the tile's own
# chain, chains 32 to 38 take the rest of the clk flip-flops and 39 every
# pclk one, so that the clk chains shift in about equal lengths. No chain
# ends on a synchronizer's first stage, whose output would then leave the
# engine.
set segment_candidates {}
foreach cell [all_registers -clock clk -cells] {
  lappend segment_candidates [$block findInst [get_full_name $cell]]
}
set segment_tile_chains $::env(TILE_CHAINS)
set segment_top_chains  $engine_scan_core_chains
set segment_file        $out_dir/scan_segments.txt
set segment_lane_height $engine_scan_lane_height
source $flow_dir/engine/scan_segments.tcl

set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_lane_height $engine_scan_lane_height
set scan_not_last    {*first_stage*}
set scan_first_chain $engine_scan_first_chain
foreach {clock scan_chains} [list clk $engine_scan_core_chains pclk $engine_scan_apb_chains] {
  if {$clock eq "clk"} {
    set scan_flops $segment_rest
  } else {
    set scan_flops {}
    foreach cell [all_registers -clock $clock -cells] {
      lappend scan_flops [$block findInst [get_full_name $cell]]
    }
  }
  set scan_chain_file $out_dir/scan_chains_$clock.txt
  source $flow_dir/common/scan_stitch.tcl
  incr scan_first_chain $scan_chains
}

# ----------------------------------------------------------------------------
# Pins and second global placement
# ----------------------------------------------------------------------------
# The regions have done their work once the first placement has put each
# slot's cells in front of its tile. Without them, the second placement
# spreads the cells that no region holds over the whole free core, not only
# the channels between the tiles, and repair buffers and later the clock
# tree and hold buffers may stand anywhere.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The pins move within their edges' ranges toward the placed cells, and the
# cells follow the chains and the pins.
place_pins -hor_layers $engine_pin_layer_h -ver_layers $engine_pin_layer_v -corner_avoidance $engine_pin_corner
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 \
  -density $engine_place_density -random_seed $engine_place_seed

estimate_parasitics -placement
report_wns > $report_dir/global_place_wns.txt
report_tns > $report_dir/global_place_tns.txt

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en at 0, which would leave its net
# unbuffered. The case is lifted for the repair alone.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
report_wns > $report_dir/repair_design_wns.txt
report_tns > $report_dir/repair_design_tns.txt

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The electrical repair leaves the core reset, which reaches every register
# of the top from one synchronizer, as chains of slew buffers up to 1 ns
# long, and how long varies from one placement to the next. One pass of
# setup repair rebuilds them. Logic and pins are kept.
repair_timing -setup -skip_pin_swap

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
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1           > $report_dir/place_paths.txt
report_checks -path_delay max -format end -group_path_count 1000 > $report_dir/place_endpoints.txt
report_failing_paths -format tsv -file $report_dir/place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_design_area                                        > $report_dir/place_area.txt
report_cell_usage                                         > $report_dir/place_cells.txt

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db  $out_dir/place.odb
write_def $out_dir/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/place.v
