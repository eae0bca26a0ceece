# ----------------------------------------------------------------------------
# cts.tcl : engine clock trees and timing repair at both corners
# ----------------------------------------------------------------------------
set flow_dir           [file dirname [file dirname [file normalize [info script]]]]
set out_dir            $::env(ENGINE_OUT)
set report_dir         $out_dir/reports
set engine_constraints $::env(ENGINE_SDC)
file mkdir $report_dir
source $flow_dir/engine/settings.tcl
source $flow_dir/engine/layout_settings.tcl
source $flow_dir/engine/corners.tcl

read_db $out_dir/place.odb
read_engine_constraints 0
set_engine_wires
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# SRAM clock gates off the tree
# ----------------------------------------------------------------------------
# Each SRAM clock pin is driven by its own clock gate in the bank wrapper,
# and a tile's three macros take their gates' clock from one group gate.
# The tree builder would put the macros on one tree with the tiles' clock
# pins, balanced by the tiles' insertion delay, and clock the SRAMs far ahead
# of the registers that drive their inputs. The group gates are taken off
# the net here and hung on the register tree once it stands.
set sram_gates  {}
set group_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts.tcl: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate  [$driver getInst]
    set group [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$group eq "NULL" || ![string match ICG* [[[$group getInst] getMaster] getName]]} {
      error "cts.tcl: [$gate getName] takes no clock from a group gate"
    }
    lappend sram_gates [list $gate $iterm]
    dict set group_gates [[$group getInst] getName] [$group getInst]
  }
}
foreach gate [dict values $group_gates] {
  [$gate findITerm CLK] disconnect
}
puts "cts: [dict size $group_gates] SRAM group gates of [llength $sram_gates] SRAM clock gates taken off the tree"

# ----------------------------------------------------------------------------
# Queue gates together
# ----------------------------------------------------------------------------
# Each queue's FIFO gates stand at its queue gate, so that the queue clock,
# which runs while any FIFO of the queue is busy, takes a short net, and
# each FIFO's own wire to its entries runs only while that FIFO is busy.
set stacked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut  [string first .g_fifo $name]
  if {![string match *.u_fifo_gate.u_icg $name] || $cut < 0} {
    continue
  }
  set anchor [$block findInst "[string range $name 0 [expr {$cut - 1}]].u_queue_gate.u_icg"]
  if {$anchor eq "NULL"} {
    error "cts.tcl: no queue gate for $name"
  }
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  incr stacked
}
detailed_placement
puts "cts: $stacked FIFO gates moved to their queue gates"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# clk enters at the west end of the channel between the tile rows and pclk
# on the west edge. The tiles' clock pins stand on the channel, and the
# builder balances them by the insertion delay of the tile's timing model.
clock_tree_synthesis \
  -root_buf     $engine_clock_root_buffer \
  -buf_list     $engine_clock_buffers \
  -sink_clustering_size         $engine_clock_cluster_size \
  -sink_clustering_max_diameter $engine_clock_cluster_diameter

# ----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# ----------------------------------------------------------------------------
# Each SRAM clock gate is placed beside its clock pin, sized to drive the
# pin as a leaf buffer would. Each group gate is fed from the register tree
# a set number of levels above the nearest leaf buffer of an ungated branch
# and placed beside that tap, from where it drives the long wire to its
# macros' gates; the arrival targets below move it further up. On the leaf
# net itself, the 25 fF of each SRAM clock pin slowed the leaf and its
# registers, and the SRAMs then took their inputs up to 140 ps after the
# registers that drive them.
proc clock_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if {![string match BUF* $name] && ![string match INV* $name]} {
    return ""
  }
  return $inst
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# A leaf is ungated if buffers alone lead from it up to the clock's own net.
proc ungated_branch {inst clock_net} {
  while {$inst ne ""} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq $clock_net} {
      return 1
    }
    set inst [clock_driver $net]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set box [$driver getBBox]
      lappend leaves [list $driver [$box xCenter] [$box yCenter]]
      break
    }
  }
}

proc place_beside {inst net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set box [[$driver getInst] getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}

set gate_master [[ord::get_db] findMaster $engine_sram_clock_gate]
foreach entry $sram_gates {
  lassign $entry gate pin
  set macro [$pin getInst]
  lassign [$pin getAvgXY] found x y
  $gate swapMaster $gate_master

  # Beside the pin edge, outside the macro; legalized below.
  set box [$macro getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set gate_x [expr {[$box xMin] - [$gate_master getWidth] - $dbu}]
  } else {
    set gate_x [expr {[$box xMax] + $dbu}]
  }
  $gate setLocation $gate_x $y
  $gate setPlacementStatus PLACED
}

set group_master [[ord::get_db] findMaster $engine_clock_group_gate]
set report_lines {}
dict for {name group} $group_gates {
  set x [[$group getBBox] xCenter]
  set y [[$group getBBox] yCenter]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance && [ungated_branch $driver clk]} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts.tcl: no ungated register leaf for $name"
  }
  set tap [input_net $best]
  for {set level 1} {$level < $engine_sram_clock_levels && [clock_driver $tap] ne ""} {incr level} {
    set tap [input_net [clock_driver $tap]]
  }
  $group swapMaster $group_master
  [$group findITerm CLK] connect $tap
  place_beside $group $tap
  lappend report_lines [format "%-40s from %s" $name [$tap getName]]
}
global_connect
detailed_placement

set stream [open $report_dir/cts_sram_clocks.txt w]
puts $stream [join $report_lines "\n"]
close $stream
puts "cts: [llength $report_lines] SRAM group gates on the register tree"

# ----------------------------------------------------------------------------
# Early clock for the core reset synchronizer
# ----------------------------------------------------------------------------
# The synchronized reset reaches every register of the top through a buffer
# tree of about a nanosecond, so its launch is the core's most critical
# edge. Both synchronizer stages move from their leaf net to the net a set
# number of levels above it, which clocks them ahead of the registers that
# the reset reaches, within the skew window of the port registers.
set early_lines {}
foreach pattern $engine_early_clock_registers {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq ""} {
      continue
    }
    if {[$clock_pin getNet] eq "NULL"} {
      error "cts.tcl: [$inst getName] has no clock net"
    }
    set tap [$clock_pin getNet]
    for {set level 0} {$level < $engine_early_clock_levels && [clock_driver $tap] ne ""} {incr level} {
      set tap [input_net [clock_driver $tap]]
    }
    if {$level != $engine_early_clock_levels} {
      error "cts.tcl: [$inst getName] is only $level levels below its clock root"
    }
    set leaf [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect $tap
    lappend early_lines [format "%-44s from %s, was %s" [$inst getName] [$tap getName] $leaf]
  }
}
if {[llength $early_lines] == 0} {
  error "cts.tcl: no register matches $engine_early_clock_registers"
}
set stream [open $report_dir/cts_early_clocks.txt w]
puts $stream [join $early_lines "\n"]
close $stream
puts "cts: [llength $early_lines] registers clocked $engine_early_clock_levels levels above their leaf"

set spare_mix    $engine_spare_mix
set spare_clocks $engine_spare_clocks
source $flow_dir/common/spare_clocks.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
source $flow_dir/engine/scan_order.tcl
read_engine_constraints 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock arrival targets
# ----------------------------------------------------------------------------
# A tile clocks its registers through its own tree, the model's insertion
# delay after its pin. An SRAM clocked after the registers of its tile, or
# an edge port register clocked after the ports' reference, takes a hold
# buffer on nearly every input bit. Each tile's SRAM group gate and each
# edge port's gate climbs its branch until its sinks are clocked a set lead
# ahead of their target. The gate stands beside its tap, so that the tap
# takes one pin and no long wire and the registers below it keep their
# arrival, and the long wire beyond it runs only while the gate is open.
proc liberty_insertion {file slew} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {lu_table_template\(template_2\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\);} $text -> index]} {
    error "cts.tcl: no slew index for the clock tree path in $file"
  }
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(template_2\) \{\s*values\("([^"]+)"\)} $text -> values]} {
    error "cts.tcl: no max_clock_tree_path in $file"
  }
  set index  [split $index ,]
  set values [split $values ,]
  set last   [expr {[llength $index] - 1}]
  for {set k 1} {$k < $last && $slew > [lindex $index $k]} {incr k} {}
  set x0 [lindex $index [expr {$k - 1}]]
  set x1 [lindex $index $k]
  set y0 [lindex $values [expr {$k - 1}]]
  set y1 [lindex $values $k]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# mean clock arrival at the registers and SRAM pins behind a gate, through
# buffers and gates
proc sink_arrival {inst} {
  set arrivals {}
  set queue [output_nets $inst]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$sink getMaster] getName]]} {
        lappend queue {*}[output_nets $sink]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$sink getMaster] isBlock]} {
        lappend arrivals [pin_arrival $iterm]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "cts.tcl: [$inst getName] drives no clock sink"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The gate climbs one tap at a time while its sinks are clocked later than
# the target and the tolerance. A tap far up the tree lies far from the
# sinks, and its wire can make them later again, so the gate keeps the tap
# that came nearest the target, a late one counting double.
proc retarget_gate {gate target levels tolerance} {
  set input   [$gate findITerm CLK]
  set tap     [$input getNet]
  set arrival [sink_arrival $gate]
  set best    $tap
  set miss    [target_miss $arrival $target]
  set level   0
  while {$arrival > $target + $tolerance && $level < $levels} {
    set driver [clock_driver $tap]
    if {$driver eq ""} {
      break
    }
    set tap [input_net $driver]
    $input disconnect
    $input connect $tap
    place_beside $gate $tap
    estimate_parasitics -placement
    set arrival [sink_arrival $gate]
    if {[target_miss $arrival $target] < $miss} {
      set best $tap
      set miss [target_miss $arrival $target]
    }
    incr level
  }
  if {$best ne $tap} {
    $input disconnect
    $input connect $best
    place_beside $gate $best
    estimate_parasitics -placement
  }
}

proc target_miss {arrival target} {
  if {$arrival > $target} {
    return [expr {2.0 * ($arrival - $target)}]
  }
  return [expr {$target - $arrival}]
}

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] && ![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_property [lindex $clocks 0] name] eq "clk"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
}
set clock_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Gates with their targets
set targets {}
dict for {name group} $group_gates {
  if {![regexp {^u_mem(\d+)\.} $name -> tile]} {
    error "cts.tcl: $name belongs to no tile"
  }
  set tile_clock [get_pins u_tile$tile/clk]
  set insertion  [liberty_insertion $::env(TILE_VIEW_DIR)/gas_tile_SS.lib [get_property $tile_clock slew_max_rise]]
  lappend targets $group [expr {[get_property $tile_clock arrival_max_rise] + $insertion - $engine_sram_clock_lead}]
}
foreach gate [$block getInsts] {
  if {[regexp $engine_port_clock_gates [$gate getName]]} {
    place_beside $gate [[$gate findITerm CLK] getNet]
    lappend targets $gate [expr {$clock_mean - $engine_port_clock_lead}]
  }
}
if {[llength $targets] != 32} {
  error "cts.tcl: [expr {[llength $targets] / 2}] gates with arrival targets, not 16"
}
estimate_parasitics -placement

# A move loads the taps that other gates share, so a second pass mends the
# arrivals that later moves shifted.
set first {}
foreach {gate target} $targets {
  lappend first [[[$gate findITerm CLK] getNet] getName] [sink_arrival $gate]
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach {gate target} $targets {
    retarget_gate $gate $target $engine_clock_tap_levels $engine_clock_tap_tolerance
  }
}

set stream [open $report_dir/cts_clock_targets.txt w]
puts $stream [format "%-32s %8s %8s %8s  %s" gate target before after "tap (first)"]
foreach {gate target} $targets {tap before} $first {
  puts $stream [format "%-32s %8.1f %8.1f %8.1f  %s (%s)" [$gate getName] $target $before [sink_arrival $gate] \
                  [[[$gate findITerm CLK] getNet] getName] $tap]
}
close $stream
puts "cts: [expr {[llength $targets] / 2}] clock gates set toward their targets, clk mean [format %.1f $clock_mean] ps"
report_engine_stage cts_built

repair_design
repair_timing -setup -hold -hold_margin $engine_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_engine_stage cts
report_engine_balance cts

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def
