# ----------------------------------------------------------------------------
# power.tcl : standard-cell power at TT from one activity dump
# ----------------------------------------------------------------------------
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(POWER_LEVEL)
set report   $::env(POWER_REPORT)

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------
set corner   TT
set flavours {LVT RVT SLVT}
set platform_read {lef liberty}
source $flow_dir/common/platform.tcl
if {$level eq "engine"} {
  source $flow_dir/engine/views.tcl
}
read_def $::env(POWER_DEF)

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
# A routed layout brings its extracted wires. A placed one has neither wires
# nor a clock tree, so its wires are estimated from the placement with the
# platform's layer values.
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
  set wires extracted
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wires estimated
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Macros (SRAMs and, at the engine, the tiles' timing models) are reported
# apart, so that the standard cells' share is the total less theirs.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}

report_power -digits 4 -format json > $report.json
if {[llength $macros] > 0} {
  report_power -instances $macros -digits 4 -format json > $report.macros.json
}

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------
# The clock nets are walked from each clock port through buffers, inverters
# and gates, so that every clock buffer and flip-flop is known as free (no
# gate between it and the port) or gated. The rest is named by the prefix
# that each layout stage gives its buffers.
set block [ord::get_db_block]
set kinds [dict create]
set queue {}
foreach port {clk pclk} {
  set net [$block findNet $port]
  if {$net ne "NULL"} {
    lappend queue [list $net free]
  }
}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net branch
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst  [$iterm getInst]
    set name  [$inst getName]
    set cell  [[$inst getMaster] getName]
    if {[dict exists $kinds $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    set next $branch
    if {[string match ICG* $cell]} {
      set kind "clock gates"
      set next gated
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict set kinds $name "flip-flops, $branch clock"
      continue
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set kind "clock buffers, $branch"
    } else {
      set kind "clock logic"
    }
    dict set kinds $name $kind
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next]
      }
    }
  }
}

# SRAM clock gates drive a macro's clock pin straight from their output.
foreach name [dict keys $kinds] {
  if {[dict get $kinds $name] ne "clock gates"} {
    continue
  }
  foreach output [[$block findInst $name] getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        dict set kinds $name "SRAM clock gates"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Power, place and connections of each cell
# ----------------------------------------------------------------------------
# The cells file gives each instance's box from the DEF and its signal pins
# with their nets, and each port with its net, so that every cell's power
# can be traced to the unit and the place that it serves.
set cells {}
set kind_file [open $report.kinds.txt w]
set cell_file [open $report.cells.txt w]
puts $cell_file "units\t[$block getDefUnits]"
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} {
    puts $cell_file "port\t[$bterm getName]\t[$bterm getIoType]\t[[$bterm getNet] getName]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set inputs ""
  set outputs ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "[[$iterm getMTerm] getName]:[$net getName]"
    if {[$iterm getIoType] eq "OUTPUT"} {
      append outputs " $pin"
    } else {
      append inputs " $pin"
    }
  }
  set box [$inst getBBox]
  puts $cell_file [join [list instance $name [$master getName] \
    "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" [string trim $inputs] [string trim $outputs]] "\t"]
  if {[$master isBlock]} {
    continue
  }
  if {[string match spare_* $name]} {
    set kind "spare cells"
  } elseif {[dict exists $kinds $name]} {
    set kind [dict get $kinds $name]
  } elseif {[string match hold* $name]} {
    set kind "hold buffers"
  } elseif {[regexp {^(rebuffer|load|split|wire|max_cap|max_length)} $name]} {
    set kind "repair buffers"
  } elseif {[regexp {^(input|output)[0-9]} $name]} {
    set kind "port buffers"
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set kind "flip-flops, no clock"
  } else {
    set kind "logic"
  }
  puts $kind_file "$name\t$kind"
  lappend cells [sta::find_instance $name]
}
close $cell_file
close $kind_file
report_power -instances $cells -digits 6 -format json > $report.instances.json

puts "power: $level, wires $wires, [llength $macros] macros"
