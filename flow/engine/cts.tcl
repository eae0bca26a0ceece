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
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on one tree with the tiles' clock
# pins, balanced by the tiles' insertion delay, and clock them far ahead of
# the registers that drive their inputs. They are taken off the net here and
# hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match *clk [[$iterm getMTerm] getName]]} {
      lappend sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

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
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pins, fed from the
# register tree a set number of levels above the nearest leaf buffer of an
# ungated branch. On the leaf net itself, the 25 fF of each SRAM
# clock pin slowed the leaf and its registers, and the SRAMs then took their
# inputs up to 140 ps after the registers that drive them.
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

set sram_pins   [dict create]
set sram_clocks [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm clock_net
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
  dict set sram_clocks [[$iterm getInst] getName] $clock_net
}

set buffer_master [[ord::get_db] findMaster $engine_sram_clock_buffer]
set report_lines {}
set index 0
dict for {name pins} $sram_pins {
  set macro     [$block findInst $name]
  set clock_net [dict get $sram_clocks $name]
  lassign [[lindex $pins 0] getAvgXY] found x y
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
    error "cts.tcl: no ungated register leaf for $name"
  }
  set tap [input_net $best]
  for {set level 1} {$level < $engine_sram_clock_levels && [clock_driver $tap] ne ""} {incr level} {
    set tap [input_net [clock_driver $tap]]
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Beside the pin edge, outside the macro; legalized below.
  set box [$macro getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - [$buffer_master getWidth] - $dbu}]
  } else {
    set buffer_x [expr {[$box xMax] + $dbu}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  lappend report_lines [format "%-28s %-22s from %s" $name [$buffer getName] [$tap getName]]
  incr index
}
global_connect
detailed_placement

set stream [open $report_dir/cts_sram_clocks.txt w]
puts $stream [join $report_lines "\n"]
close $stream
puts "cts: $index SRAM clock buffers on the register tree"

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
