# ----------------------------------------------------------------------------
# route.tcl : incremental routing of the patched nets
# ----------------------------------------------------------------------------
set flow_dir           [file dirname [file dirname [file normalize [info script]]]]
set out_dir            $::env(ECO_OUT)
set report_dir         $out_dir/reports
set engine_constraints $::env(ENGINE_SDC)
file mkdir $report_dir
source $flow_dir/engine/settings.tcl
source $flow_dir/engine/layout_settings.tcl
source $flow_dir/engine/corners.tcl

read_db $out_dir/apply.odb
read_engine_constraints 1
set_engine_wires
set block [ord::get_db_block]

set stream [open $report_dir/apply_nets.txt]
set touched [split [string trim [read $stream]] \n]
close $stream

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
# The patched nets have neither wires nor guides, and the router keeps every
# other wire as a neighbour. No repair, buffering, sizing or fill runs here.
# Global routing updates the nets edited inside its session. Of those edited
# before it, it passed over a spare tie net (no guides after the update), so
# one pin of each patched net is taken off and put back inside the session,
# with any dont_touch mark of the net or cell lifted for it.
foreach {layer adjustment} $engine_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    continue
  }
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}
global_route -end_incremental

foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    error "route.tcl: global routing left $name without guides"
  }
}

detailed_route \
  -output_drc $report_dir/eco_route_drc.rpt \
  -or_seed    $engine_route_seed \
  -verbose    1

set violations [count_route_violations $report_dir/eco_route_check.rpt]
puts "eco_route: $violations routing violations"

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# As in the engine's routing, the wires of every net that a marker names
# come off and those nets are routed again. Such nets are listed, because
# the patch did not touch them all.
set repaired [dict create]
for {set round 1} {$violations > 0 && $round <= $engine_route_repair_rounds} {incr round} {
  set stream [open $report_dir/eco_route_check.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
  close $stream
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set repaired [$net getName] 1
    }
  }
  detailed_route \
    -output_drc $report_dir/eco_route_drc_repair$round.rpt \
    -or_seed    $engine_route_seed \
    -verbose    1
  set violations [count_route_violations $report_dir/eco_route_check.rpt]
  puts "eco_route: repair round $round, $violations routing violations"
}
set stream [open $report_dir/eco_route_repaired.txt w]
foreach name [lsort [dict keys $repaired]] {
  puts $stream $name
}
close $stream
puts "eco_route: [dict size $repaired] nets routed again in repair rounds"

# ----------------------------------------------------------------------------
# Wires on every patched net
# ----------------------------------------------------------------------------
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "route.tcl: [llength $unrouted] patched nets have no wires, as [lindex $unrouted 0]"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $report_dir/eco_route_antennas.rpt]
puts "eco_route: $antennas antenna violations"

write_db $out_dir/route.odb
