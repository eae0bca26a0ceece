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
# Spare flip-flops far from their leaf
# ----------------------------------------------------------------------------
# The clock tree stage hangs each spare flip-flop on the nearest gated leaf
# of its clock. Group chan3 stands 75 um from every gated clk leaf, and its
# stubs set the engine's worst clock slew. A spare flip-flop farther than
# the reach from its leaf's driver moves to the leaf of the nearest register
# of its clock, gated or not. A few clock pins on a short stub cost little
# in idle.
proc box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port at the root of a clock net, through buffers and clock gates
proc clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set registers {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq "NULL" || ![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lappend registers [list $inst {*}[box_centre $inst]]
}

set rehung 0
set reach [expr {$engine_spare_clock_reach * [$block getDefUnits]}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  lassign [box_centre $inst] x y
  lassign [box_centre [[$leaf getFirstOutput] getInst]] leaf_x leaf_y
  if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach} {
    continue
  }
  set clock [clock_root $leaf]
  set nearest {}
  foreach entry $registers {
    lassign $entry register register_x register_y
    lappend nearest [list [expr {abs($x - $register_x) + abs($y - $register_y)}] $register]
  }
  foreach entry [lsort -integer -index 0 $nearest] {
    set register [lindex $entry 1]
    if {[clock_root [[$register findITerm CLK] getNet]] eq $clock} {
      $clock_pin disconnect
      $clock_pin connect [[$register findITerm CLK] getNet]
      puts [format "eco: %s to the leaf of %s, %.1f um away" [$inst getName] [$register getName] \
              [expr {double([lindex $entry 0]) / [$block getDefUnits]}]]
      incr rehung
      break
    }
  }
}
puts "eco: $rehung spare flip-flops moved to a nearer leaf"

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

# ----------------------------------------------------------------------------
# Early clock of the reset synchronizer
# ----------------------------------------------------------------------------
# The clock tree stage hangs both synchronizer stages on the tree net above
# their leaf, whose driver can stand far from them: their clock edges were
# the engine's slowest (53.4 ps at TT). They move to a copy of that net's
# driver, fed from its input and placed beside them, so they keep its level
# and take a short wire.
set early_nets [dict create]
foreach pattern $engine_early_clock_registers {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict lappend early_nets [[$clock_pin getNet] getName] $clock_pin
    }
  }
}
if {[dict size $early_nets] == 0} {
  error "eco.tcl: no register matches $engine_early_clock_registers"
}
dict for {name pins} $early_nets {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "eco.tcl: the early clock net $name is driven by [[$driver getMaster] getName], not a buffer"
  }
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_early]
  set net  [odb::dbNet_create $block ${name}_early]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
    lassign [box_centre [$pin getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $copy setPlacementStatus PLACED
  puts "eco: [llength $pins] registers of $name moved to a copy of its driver beside them"
}
global_connect

# ----------------------------------------------------------------------------
# Setup margin on extracted wires
# ----------------------------------------------------------------------------
# The output queues' read pointer to update register paths run through some
# 25 cells and meet their target with a margin that follows each synthesis.
# Repair to a margin before the tree stood moved the placement and grew the
# ungated part of the tree, which idle power pays for, so the margin is
# repaired here, where the tree is fixed (spare cells record, section 8).
repair_timing -setup -setup_margin $engine_eco_setup_margin
report_engine_stage eco_setup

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
