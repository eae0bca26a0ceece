# ----------------------------------------------------------------------------
# eco_hold.tcl : hold repair on the ECO's own extracted wires
# ----------------------------------------------------------------------------
set flow_dir           [file dirname [file dirname [file normalize [info script]]]]
set out_dir            $::env(ENGINE_OUT)
set report_dir         $out_dir/reports
set engine_constraints $::env(ENGINE_SDC)
file mkdir $report_dir
source $flow_dir/engine/settings.tcl
source $flow_dir/engine/layout_settings.tcl
source $flow_dir/engine/corners.tcl

read_db $out_dir/eco.odb
read_engine_constraints 1
set_engine_wires
read_spef $out_dir/eco.spef
report_engine_stage hold_entry

# ----------------------------------------------------------------------------
# Net pins and cell places before the repair
# ----------------------------------------------------------------------------
# The ECO's clock leaf splits and reroutes move clock edges after its own
# hold repair, which saw the new leaf nets without wires. The few ends that
# miss hold once those are extracted are mended here, and only the nets
# whose pins or cells changed are routed again.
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
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Sign-off, one corner a session, read a scan end 0.8 ps short that this
# session read 4 ps over, so the repair runs with the hold uncertainty
# raised by a guard band, and the constraints are read again after it.
set stream [open $engine_constraints]
if {![regexp -line {^set_clock_uncertainty -hold\s+(\S+)} [read $stream] -> hold_uncertainty]} {
  error "eco_hold.tcl: no hold uncertainty in $engine_constraints"
}
close $stream
set_clock_uncertainty -hold [expr {$hold_uncertainty + $engine_eco_hold_guard}] [all_clocks]

# Input ports on clk
# Their minimum delay is lowered from zero by the port guard, from the same
# reference pin as in the constraints.
set core_inputs {edge_valid[*] edge_data[*] result_ready[*]}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
}
set_input_delay {*}[at_mean_arrival clk] -min [expr {$engine_eco_hold_guard - $engine_eco_port_hold_guard}] \
  [get_ports $core_inputs]
set hold_before [llength [get_cells hold*]]
repair_timing -hold -hold_margin $engine_eco_hold_margin
puts "eco_hold: [expr {[llength [get_cells hold*]] - $hold_before}] hold buffers inserted"
read_engine_constraints 1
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name]
      && [dict get $places_before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_hold: [dict size $changed] nets routed again"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
foreach {layer adjustment} $engine_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental

detailed_route \
  -output_drc $report_dir/eco_hold_drc.rpt \
  -or_seed    $engine_route_seed \
  -verbose    1

set violations [count_route_violations $report_dir/eco_hold_check.rpt]
for {set round 1} {$violations > 0 && $round <= $engine_route_repair_rounds} {incr round} {
  set stream [open $report_dir/eco_hold_check.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
  close $stream
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -output_drc $report_dir/eco_hold_drc_repair$round.rpt \
    -or_seed    $engine_route_seed \
    -verbose    1
  set violations [count_route_violations $report_dir/eco_hold_check.rpt]
}
puts "eco_hold: $violations routing violations"

set antennas [check_antennas -report_file $report_dir/eco_hold_antennas.rpt]
puts "eco_hold: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db  $out_dir/eco_hold.odb
write_def $out_dir/eco_hold.def

extract_engine $out_dir/eco_hold.spef
report_engine_stage eco_hold
