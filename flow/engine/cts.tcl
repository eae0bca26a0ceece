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
# Each SRAM clock pin is driven by its own clock gate in the bank wrapper.
# The tree builder would put those gates on one tree with the tiles' clock
# pins, balanced by the tiles' insertion delay, and clock the SRAMs far ahead
# of the registers that drive their inputs. The gates are taken off the net
# here and hung on the register tree once it stands.
set sram_gates {}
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
    set gate       [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend sram_gates [list $gate $iterm [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off the tree"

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
# Each SRAM clock gate is placed beside its clock pin and fed from the
# register tree a set number of levels above the nearest leaf buffer of an
# ungated branch. On the leaf net itself, the 25 fF of each SRAM clock pin
# slowed the leaf and its registers, and the SRAMs then took their inputs up
# to 140 ps after the registers that drive them. The gate is sized to drive
# the pin as the buffer that it replaces did.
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

set gate_master [[ord::get_db] findMaster $engine_sram_clock_gate]
set report_lines {}
foreach entry $sram_gates {
  lassign $entry gate pin clock_net
  set macro [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance && [ungated_branch $driver $clock_net]} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts.tcl: no ungated register leaf for [$gate getName]"
  }
  set tap [input_net $best]
  for {set level 1} {$level < $engine_sram_clock_levels && [clock_driver $tap] ne ""} {incr level} {
    set tap [input_net [clock_driver $tap]]
  }

  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $tap

  # Beside the pin edge, outside the macro; legalized below.
  set box [$macro getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set gate_x [expr {[$box xMin] - [$gate_master getWidth] - $dbu}]
  } else {
    set gate_x [expr {[$box xMax] + $dbu}]
  }
  $gate setLocation $gate_x $y
  $gate setPlacementStatus PLACED
  lappend report_lines [format "%-40s %-10s from %s" [$gate getName] [[$pin getMTerm] getName] [$tap getName]]
}
global_connect
detailed_placement

set stream [open $report_dir/cts_sram_clocks.txt w]
puts $stream [join $report_lines "\n"]
close $stream
puts "cts: [llength $report_lines] SRAM clock gates on the register tree"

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

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
source $flow_dir/engine/scan_order.tcl
read_engine_constraints 1
estimate_parasitics -placement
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
