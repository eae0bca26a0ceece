# ----------------------------------------------------------------------------
# route.tcl : engine detailed routing and antenna check
# ----------------------------------------------------------------------------
set flow_dir           [file dirname [file dirname [file normalize [info script]]]]
set out_dir            $::env(ENGINE_OUT)
set report_dir         $out_dir/reports
set engine_constraints $::env(ENGINE_SDC)
file mkdir $report_dir
source $flow_dir/engine/settings.tcl
source $flow_dir/engine/layout_settings.tcl
source $flow_dir/engine/corners.tcl

read_db $out_dir/global_route.odb
read_engine_constraints 1
set_engine_wires

# ----------------------------------------------------------------------------
# Entry check
# ----------------------------------------------------------------------------
# Detailed routing is the long step and mends little timing, so it starts
# only from routes without overflow and setup near the target.
estimate_parasitics -global_routing
set worst_setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
if {$worst_setup < -$engine_route_entry_slack} {
  error [format "route.tcl: setup at SS is %.1f ps, below -%s ps at global route" $worst_setup $engine_route_entry_slack]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -or_seed    $engine_route_seed \
  -verbose    1

set violations [count_route_violations $report_dir/route_check.rpt]
puts "route: $violations routing violations"

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# The router can end with a few markers in one crowded spot. Each round takes
# the wires off every net that a marker names and routes those nets again
# around the wires that stand, on their own guides.
set block [ord::get_db_block]
for {set round 1} {$violations > 0 && $round <= $engine_route_repair_rounds} {incr round} {
  set stream [open $report_dir/route_check.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
  close $stream
  set cleared 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  detailed_route \
    -output_drc $report_dir/route_drc_repair$round.rpt \
    -or_seed    $engine_route_seed \
    -verbose    1
  set violations [count_route_violations $report_dir/route_check.rpt]
  puts "route: repair round $round, $cleared nets routed again, $violations routing violations"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so the count is zero unless
# the LEF changes. It is kept as a record.
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "route: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db  $out_dir/route.odb
write_def $out_dir/route.def

extract_engine $out_dir/route.spef
report_engine_stage route
