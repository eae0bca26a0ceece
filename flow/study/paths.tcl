# ----------------------------------------------------------------------------
# paths.tcl : worst setup paths of one placed level
# ----------------------------------------------------------------------------
# Timed as the placement's own reports are: wires estimated from where the
# cells stand and an ideal clock. The estimates are also written as SPEF for
# the flat session, with and without wires. With STUDY_RETIME the selected
# paths of an earlier session are timed again with the wires cleared.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(STUDY_LEVEL)
set out_dir  $::env(STUDY_OUT)
file mkdir $out_dir
source $flow_dir/study/path_dump.tcl

set platform_read liberty
source $flow_dir/common/platform.tcl
if {$level eq "engine"} {
  source $flow_dir/engine/settings.tcl
  source $flow_dir/engine/views.tcl
  set signal_layers $engine_signal_layers
} else {
  source $flow_dir/tile/settings.tcl
  set signal_layers $tile_signal_layers
}

read_db $::env(STUDY_DB)
read_sdc $::env(STUDY_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
if {[info exists ::env(STUDY_RETIME)]} {
  clear_wire_values
  estimate_parasitics -placement
  retime_paths $::env(STUDY_RETIME) $::env(STUDY_SELECT) $::env(STUDY_REPORT)
  exit
}

estimate_parasitics -placement -spef_file $out_dir/$level.spef
report_worst_slack -max
dump_worst_paths $out_dir/$level.tsv $::env(STUDY_ENDPOINTS)

# Estimates without wires, for the flat session
clear_wire_values
estimate_parasitics -placement -spef_file $out_dir/${level}_no_wires.spef
