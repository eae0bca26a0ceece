# ----------------------------------------------------------------------------
# corners.tcl : slow and fast corners, constraints, wires and reports
# ----------------------------------------------------------------------------
# Sourced by each stage from the clock tree on, after settings.tcl. Setup is
# repaired at SS, hold at SS and FF.
define_corners slow fast
set platform_read liberty
foreach {liberty_corner corner} {slow SS fast FF} {
  source $flow_dir/common/platform.tcl
}
unset liberty_corner

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Once the tree is built, the port delays count from the registers' mean
# clock arrival, so the constraints are read again after it. Repair runs
# with scan_en free, so that shift paths and the enable itself get hold
# repair with the functional ones. Reports hold it at 0, as in the
# functional mode.
proc read_tile_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $::tile_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  unset_case_analysis [get_ports scan_en]

  # scan_en takes the shift mode's minimum delay, so that hold is repaired
  # at every scan flip-flop and clock gate that it reaches. Its setup is
  # timed in the shift mode alone.
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------
# Clock wires run on M5, at about a third of the platform's clock
# resistance per micron.
proc set_tile_wires {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::tile_signal_layers -clock $::tile_clock_layers
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
# Writes STAGE_timing.txt (figures in ps at SS and FF), STAGE_paths.txt and
# STAGE_electrical.txt to the report folder.
proc report_tile_stage {stage} {
  set report_dir $::report_dir
  set_case_analysis 0 [get_ports scan_en]
  set block [ord::get_db_block]

  set cells 0
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      incr fillers
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
      incr cells
    }
  }
  set figures [list stage $stage cells $cells fillers $fillers]
  foreach {scene side name} {slow max setup_ss fast max setup_ff slow min hold_ss fast min hold_ff} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    lappend figures ${name}_worst_ps [format %.1f [expr {$worst * 1e12}]]
    lappend figures ${name}_tns_ps   [format %.1f [expr {$total * 1e12}]]
  }
  report_design_area > $report_dir/${stage}_area.txt
  set stream [open $report_dir/${stage}_area.txt]
  regexp {area ([0-9.]+) um\^2 ([0-9.]+)% utilization} [read $stream] -> area utilization
  close $stream
  lappend figures area_um2 $area utilization_pct $utilization

  set stream [open $report_dir/${stage}_timing.txt w]
  foreach {key value} $figures {
    puts $stream [format "%-20s %s" $key $value]
  }
  close $stream
  puts "$stage: [join $figures { }]"

  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1                         > $report_dir/${stage}_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1                         >> $report_dir/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                                > $report_dir/${stage}_electrical.txt
  report_clock_skew -digits 1                                   > $report_dir/${stage}_clock.txt
  report_cell_usage                                             > $report_dir/${stage}_cells.txt
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Routing violations and extraction
# ----------------------------------------------------------------------------
# The router's checker runs on the wires as they stand and writes each marker
# to the report; the count of markers is returned.
proc count_route_violations {report_file} {
  drt::check_drc -output_file $report_file
  set stream [open $report_file]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $markers
}

# Extraction drops the router's patches, so a stage writes its database
# before it calls this.
proc extract_tile {spef_file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
}
