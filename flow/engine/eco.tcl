# ----------------------------------------------------------------------------
# eco.tcl : engine repair on extracted wires and incremental routing
# ----------------------------------------------------------------------------
set flow_dir           [file dirname [file dirname [file normalize [info script]]]]
set out_dir            $::env(ENGINE_OUT)
set report_dir         $out_dir/reports
set engine_constraints $::env(ENGINE_SDC)
file mkdir $report_dir
source $flow_dir/engine/settings.tcl
source $flow_dir/engine/layout_settings.tcl
source $flow_dir/engine/corners.tcl

read_db $out_dir/route.odb
read_engine_constraints 1
set_engine_wires
read_spef $out_dir/route.spef
report_engine_stage eco_entry

# ----------------------------------------------------------------------------
# Net pins and cell places before the repair
# ----------------------------------------------------------------------------
# Routing estimates were short on a few long nets from band registers and
# hold buffers, whose slew went over the limit once extracted. Buffers and
# resizes change those nets' pins, and legalization may move cells beside
# them, so every net whose pins changed or whose cells moved loses its
# wires and is routed again around the others.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
repair_design

# ----------------------------------------------------------------------------
# Clock leaves with slow edges
# ----------------------------------------------------------------------------
# Repair leaves clock nets alone. A leaf whose routed wire came out long and
# resistive gave its far registers clock edges over the limit of 60 ps at TT
# (about 72 ps at SS on such a leaf). The far half of its registers moves to
# a copy of the leaf buffer, fed from the leaf's own input and placed among
# them, so both halves keep the leaf's latency.
set slow_leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $engine_eco_clock_slew} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set slow_leaves [[$driver getInst] getName] 1
  }
}
set copies 0
foreach name [dict keys $slow_leaves] {
  set leaf   [$block findInst $name]
  set input  [[$leaf findITerm A] getNet]
  set output [[$leaf findITerm Y] getNet]
  set leaf_box [$leaf getBBox]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xCenter] - [$leaf_box xCenter]) + abs([$box yCenter] - [$leaf_box yCenter])}]
    lappend sinks [list $distance $iterm [$box xCenter] [$box yCenter]]
  }
  set sinks [lsort -real -decreasing -index 0 $sinks]
  set far   [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
  if {[llength $far] == 0} {
    continue
  }
  set copy [odb::dbInst_create $block [$leaf getMaster] ${name}_far]
  set net  [odb::dbNet_create $block ${name}_far_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry distance iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  puts "eco: [llength $far] of [llength $sinks] registers of $name moved to a copy of it"
  incr copies
}
puts "eco: $copies clock leaves split"
global_connect

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------
# Hold that the extracted wires still leave short is repaired here, after
# the leaf splits that move clock edges.
set hold_before [llength [get_cells hold*]]
repair_timing -hold -hold_margin $engine_eco_hold_margin
puts "eco: [expr {[llength [get_cells hold*]] - $hold_before}] hold buffers inserted on extracted wires"

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires off the changed nets
# ----------------------------------------------------------------------------
set changed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name]
      && [dict get $places_before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
set cleared 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: [dict size $changed] nets changed, $moved cells new, resized or moved, $cleared nets cleared"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
foreach {layer adjustment} $engine_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental

detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -or_seed    $engine_route_seed \
  -verbose    1

set violations [count_route_violations $report_dir/eco_check.rpt]
puts "eco: $violations routing violations"
for {set round 1} {$violations > 0 && $round <= $engine_route_repair_rounds} {incr round} {
  set stream [open $report_dir/eco_check.rpt]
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
    -output_drc $report_dir/eco_drc_repair$round.rpt \
    -or_seed    $engine_route_seed \
    -verbose    1
  set violations [count_route_violations $report_dir/eco_check.rpt]
  puts "eco: repair round $round, $cleared nets routed again, $violations routing violations"
}

set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
puts "eco: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db  $out_dir/eco.odb
write_def $out_dir/eco.def

extract_engine $out_dir/eco.spef
report_engine_stage eco
