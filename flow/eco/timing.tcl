# ----------------------------------------------------------------------------
# timing.tcl : patched engine timing in one mode and corner
# ----------------------------------------------------------------------------
set flow_dir   [file dirname [file dirname [file normalize [info script]]]]
set mode       $::env(ECO_MODE)
set corner     $::env(ECO_CORNER)
set label      $::env(ECO_LABEL)
set report_dir $::env(ECO_OUT)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
# One corner a session, as sign-off times it. The SRAMs have a typical view
# only, which the constraints derate, and the tile its own view of each
# corner.
set platform_read liberty
set sram_masters  {fakeregfile_128x64 fakeram_256x64}
source $flow_dir/common/platform.tcl
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_liberty $::env(TILE_VIEW_DIR)/gas_tile_${corner}.lib

read_db   $::env(ECO_DB)
read_spef $::env(ECO_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set figures [list mode $mode corner $corner constraints $::env(ECO_SDC) database $::env(ECO_DB)]
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1.0} {
    error "timing.tcl: no $check path is timed in $mode at $corner"
  }
  lappend figures ${check}_wns_ps [format %.1f [expr {$worst * 1e12}]]
  lappend figures ${check}_tns_ps [format %.1f [expr {$total * 1e12}]]
}

# Worst paths through the nets that the patch touched, those of them that
# the database holds
set stream [open $::env(ECO_NETS)]
set patched {}
foreach name [split [string trim [read $stream]] \n] {
  lappend patched {*}[get_nets -quiet [string map {[ \\[ ] \\]} $name]]
}
close $stream
foreach {side check} {max setup min hold} {
  set paths [expr {[llength $patched] ? [find_timing_paths -through $patched -path_delay $side] : {}}]
  lappend figures patched_${check}_ps [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
}

set report $report_dir/${label}_${mode}_${corner}.txt
set stream [open $report w]
foreach {key value} $figures {
  puts $stream [format "%-16s %s" $key $value]
}
close $stream
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "$label: $mode $corner [join [lrange $figures 8 end] { }]"
