# ----------------------------------------------------------------------------
# readback_timing.tcl : hand-off Liberty, netlists and SPEF in the timer
# ----------------------------------------------------------------------------
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set step     $::env(READBACK_STEP)
set label    $step
set report   $::env(READBACK_REPORT)
set kit_dir  $::env(READBACK_KIT_LIBS)
set failures {}
set lines    {}
file mkdir [file dirname $report]
file delete -force $report
source $flow_dir/handoff/helpers.tcl

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set stream [open $::report w]
  puts $stream "readback_timing $::label: $verdict"
  foreach line $::lines {
    puts $stream $line
  }
  foreach failure $::failures {
    puts $stream "fault: $failure"
  }
  close $stream
  puts "readback_timing $::label: $verdict ([llength $::failures] faults, $::report)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# An error ends the run, and a warning fails it. The kit's own libraries
# warn of timing groups on output pins; those warnings are counted apart.
set kit_warnings 0
proc read_step {label body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    lappend ::failures "error while reading $label: $message"
    finish
  }
  set faults {}
  foreach line [split $output \n] {
    if {![regexp {^(Warning|Error)} $line]} {
      continue
    }
    if {[string first $::kit_dir $line] >= 0} {
      incr ::kit_warnings
    } else {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    lappend ::failures "[llength $faults] warnings while reading $label, as [lindex $faults 0]"
  }
}

# The standard cells at SS, one file for each group and flavour.
proc read_kit_libraries {} {
  foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set found [glob -nocomplain $::kit_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
      if {[llength $found] != 1} {
        lappend ::failures "[llength $found] SS libraries for $group $flavour in $::kit_dir, one expected"
        finish
      }
      read_liberty [lindex $found 0]
    }
  }
}

# Every driver has parasitics, but for outputs on nets that reach no other
# pin, where there is no wire to extract.
proc check_annotation {label} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers {}
  set counted 0
  foreach line [split $text \n] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr counted $count
    } elseif {[regexp {^ +(\S+)$} $line -> name]} {
      lappend drivers $name
    } elseif {$line ne ""} {
      lappend ::failures "unparsed line in the annotation report: $line"
    }
  }
  if {$counted != [llength $drivers]} {
    lappend ::failures "annotation report lists [llength $drivers] of $counted drivers"
  }
  set loaded 0
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
      lappend ::failures "$label driver $name has no parasitics but drives a load"
    }
  }
  lappend ::lines [format "%-10s %d unannotated drivers, %d of them with a load" $label [llength $drivers] $loaded]
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# Each model's cell has a pin for every port bit of its level's netlist, of
# the same direction, no pin or bus that the netlist lacks, and timing arcs.
if {$step eq "liberty"} {
  foreach {cell netlist models} [list gas_tile $::env(READBACK_TILE_NETLIST) $::env(READBACK_TILE_MODELS) \
                                      gas_engine $::env(READBACK_ENGINE_NETLIST) $::env(READBACK_ENGINE_MODELS)] {
    set declared [lmap port [netlist_ports $netlist] {lindex $port 2}]
    set bits     [netlist_port_bits $netlist]
    foreach model $models {
      set library [file rootname [file tail $model]]
      read_step $model {
        read_liberty $model
      }
      set lib_cell [get_lib_cells -quiet $library/$cell]
      if {$lib_cell eq ""} {
        lappend failures "$model holds no cell $library/$cell"
        continue
      }
      set faults {}
      foreach bit $bits {
        lassign $bit name direction
        set pin [get_lib_pins -quiet "$library/$cell/$name"]
        if {$pin eq ""} {
          lappend faults "$model has no pin $name"
        } elseif {[get_property $pin direction] ne $direction} {
          lappend faults "$model pin $name is [get_property $pin direction], the netlist's port $direction"
        }
      }
      set names [lmap bit $bits {lindex $bit 0}]
      set pins  [lmap pin [get_lib_pins -quiet $library/$cell/*] {get_full_name $pin}]
      foreach name $pins {
        if {$name ni $declared && $name ni $names} {
          lappend faults "$model has a pin $name that the netlist lacks"
        }
      }
      if {[llength $faults]} {
        lappend failures "[llength $faults] pin faults in $model, as [lindex $faults 0]"
      }
      set arcs [llength [$lib_cell timing_arc_sets]]
      if {!$arcs} {
        lappend failures "$model has no timing arc"
      }
      lappend lines [format "%-22s %4d pins and buses for %4d port bits, %5d arc sets" \
                       [file tail $model] [llength $pins] [llength $bits] $arcs]
    }
  }
  finish
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
# The tile links to the standard cells alone. The engine links to them, the
# SRAMs' typical view and the hand-off's tile model at SS, so that each tile
# instance stands as its model.
set top     [expr {$step eq "tile" ? "gas_tile" : "gas_engine"}]
set netlist $::env(READBACK_NETLIST)
set spef    $::env(READBACK_SPEF)
set sdc     $::env(READBACK_SDC)
regexp {^[a-z]+_([a-z]+)\.sdc$} [file tail $sdc] -> mode
set label   "$step $mode"
read_step "standard cells" {
  read_kit_libraries
}
if {$step eq "engine"} {
  read_step "SRAM and tile models" {
    foreach master {fakeregfile_128x64 fakeram_256x64} {
      read_liberty $kit_dir/$master.lib
    }
    read_liberty $::env(READBACK_TILE_MODEL)
  }
}
read_step $netlist {
  read_verilog $netlist
  link_design $top
}
set instances [llength [get_cells -hierarchical *]]
if {$step eq "engine"} {
  set tiles [get_cells -quiet -filter "ref_name == gas_tile" *]
  if {[llength $tiles] != 8} {
    lappend failures "[llength $tiles] tile instances, 8 expected"
  }
  foreach tile $tiles {
    if {[get_property $tile is_hierarchical] || [get_property $tile liberty_cell] eq ""} {
      lappend failures "[get_full_name $tile] is not linked to the tile's model"
    }
  }
}
lappend lines [format "%-10s %s linked, %d instances, %d ports" $top [file tail $netlist] $instances [llength [get_ports *]]]
read_step $spef {
  read_spef $spef
}
check_annotation $top

# One mode's constraints, as sign-off reads them on the built tree
set ::clock_tree_built 1
read_step $sdc {
  read_sdc $sdc
}
lappend lines [format "%-10s %s read, clocks %s" $top [file tail $sdc] [lmap clock [all_clocks] {get_name $clock}]]
lappend lines [format "%-10s %d warnings of the kit's libraries (timing groups on output pins)" $top $kit_warnings]
finish
