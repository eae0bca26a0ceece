# ----------------------------------------------------------------------------
# readback_lef.tcl : hand-off abstracts read back and held to the layout
# ----------------------------------------------------------------------------
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set report   $::env(READBACK_REPORT)
set failures {}
set lines    {}
file mkdir [file dirname $report]
file delete -force $report
source $flow_dir/handoff/helpers.tcl
source $flow_dir/tile/settings.tcl

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set stream [open $::report w]
  puts $stream "readback_lef: $verdict"
  foreach line $::lines {
    puts $stream $line
  }
  foreach failure $::failures {
    puts $stream "fault: $failure"
  }
  close $stream
  puts "readback_lef: $verdict ([llength $::failures] faults, $::report)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# An error ends the run, and a warning fails it.
proc read_step {label body} {
  set ::step_output ""
  if {[catch {uplevel 1 [list with_output_to_variable ::step_output $body]} message]} {
    puts -nonewline $::step_output
    lappend ::failures "error while reading $label: $message"
    finish
  }
  puts -nonewline $::step_output
  set faults [regexp -all -line -inline {^\[(?:WARNING|ERROR)[^\n]*} $::step_output]
  if {[llength $faults]} {
    lappend ::failures "[llength $faults] warnings while reading $label, as [lindex $faults 0]"
  }
}

# ----------------------------------------------------------------------------
# Layout facts from the final DEFs
# ----------------------------------------------------------------------------
# Die size in um, the blockages on each layer (the tile's keep-out), and
# the placement of the tile instances in the engine. Both come ahead of the
# supply wiring.
proc def_facts {def_file} {
  set facts  [dict create blockages {} tiles {}]
  set unit   1000.0
  set stream [open $def_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
      set unit [expr {double($value)}]
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      dict set facts die [list [expr {$x1 / $unit}] [expr {$y1 / $unit}] [expr {$x2 / $unit}] [expr {$y2 / $unit}]]
    } elseif {[regexp {^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      dict lappend facts blockages [list $layer [expr {$x1 / $unit}] [expr {$y1 / $unit}] [expr {$x2 / $unit}] [expr {$y2 / $unit}]]
    } elseif {[string first " gas_tile " $line] >= 0
              && [regexp {^\s*- (\S+) gas_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
      dict lappend facts tiles [list $name [expr {$x / $unit}] [expr {$y / $unit}] $orient]
    } elseif {[string match SPECIALNETS* $line]} {
      break
    }
  }
  close $stream
  if {![dict exists $facts die]} {
    error "def_facts: no DIEAREA in $def_file"
  }
  return $facts
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc contains {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  set slack 1e-6
  return [expr {$ox1 <= $ix1 + $slack && $oy1 <= $iy1 + $slack && $ox2 >= $ix2 - $slack && $oy2 >= $iy2 - $slack}]
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
read_step "technology" {
  read_lef $::env(READBACK_TECH_LEF)
}
foreach cell {gas_tile gas_engine} variable {READBACK_TILE_LEF READBACK_ENGINE_LEF} {
  set lef_file($cell) $::env($variable)
  read_step $lef_file($cell) {
    read_lef $lef_file($cell)
  }
}

# ----------------------------------------------------------------------------
# Macro, pins and supplies
# ----------------------------------------------------------------------------
# Each abstract is held to its level's final DEF (size) and netlist (every
# port bit a pin of the same direction, with shapes), and has its two
# supply pins with shapes on the level's top supply layer.
set tile_facts   [def_facts $::env(READBACK_TILE_DEF)]
set engine_facts [def_facts $::env(READBACK_ENGINE_DEF)]
set netlists     [dict create gas_tile $::env(READBACK_TILE_NETLIST) gas_engine $::env(READBACK_ENGINE_NETLIST)]
set facts        [dict create gas_tile $tile_facts gas_engine $engine_facts]
set supply_layer [dict create gas_tile $tile_supply_pin_layer gas_engine M9]

foreach cell {gas_tile gas_engine} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    lappend failures "$lef_file($cell) holds no macro $cell"
    continue
  }
  lassign [dict get $facts $cell die] die_x1 die_y1 die_x2 die_y2
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master getType] ne "BLOCK"} {
    lappend failures "$cell is of class [$master getType], not BLOCK"
  }
  if {abs($width - ($die_x2 - $die_x1)) > 1e-6 || abs($height - ($die_y2 - $die_y1)) > 1e-6} {
    lappend failures "$cell is $width x $height um, its die [expr {$die_x2 - $die_x1}] x [expr {$die_y2 - $die_y1}] um"
  }

  set expected [dict create]
  foreach bit [netlist_port_bits [dict get $netlists $cell]] {
    dict set expected [lindex $bit 0] [string toupper [lindex $bit 1]]
  }
  set signals 0
  set supplies [dict create]
  foreach mterm [$master getMTerms] {
    set name  [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] {*}[box_um $box]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [list [$mterm getSigType] [llength [$mterm getMPins]] $boxes]
      continue
    }
    incr signals
    if {![dict exists $expected $name]} {
      lappend failures "$cell pin $name is no port of the netlist"
    } elseif {[dict get $expected $name] ne [$mterm getIoType]} {
      lappend failures "$cell pin $name is [$mterm getIoType], the netlist's port [dict get $expected $name]"
    }
    if {![llength $boxes]} {
      lappend failures "$cell pin $name has no shape"
    }
  }
  foreach name [dict keys $expected] {
    if {[$master findMTerm $name] eq "NULL"} {
      lappend failures "$cell has no pin for port $name"
    }
  }
  lappend lines [format "%-10s %9.3f x %7.3f um, %4d signal pins of %4d ports" \
                   $cell $width $height $signals [dict size $expected]]

  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
      lappend failures "$cell has no supply pin $name"
      continue
    }
    lassign [dict get $supplies $name] found ports boxes
    set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    if {$found ne $type} {
      lappend failures "$cell pin $name is $found, not $type"
    }
    if {$layers ne [list [dict get $supply_layer $cell]]} {
      lappend failures "$cell pin $name has shapes on {$layers}, not [dict get $supply_layer $cell] alone"
    }
    lappend lines [format "%-10s %-3s %-6s %3d ports, %4d shapes on %s" $cell $name $type $ports [llength $boxes] $layers]
  }
  dict set facts $cell supplies $supplies
  dict set facts $cell obstructions [lmap box [$master getObstructions] {list [[$box getTechLayer] getName] {*}[box_um $box]}]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The tile's keep-out, as its DEF blocks it, must be closed on every keep-out
# layer in the tile's abstract, and at each tile instance in the engine's.
proc covered {cell layer box} {
  foreach obstruction [dict get $::facts $cell obstructions] {
    if {[lindex $obstruction 0] eq $layer && [contains [lrange $obstruction 1 end] $box]} {
      return 1
    }
  }
  return 0
}

lassign [dict get $tile_facts die] - - tile_width tile_height
set keepouts        [dict create]
set placed_keepouts [dict create]
foreach blockage [dict get $tile_facts blockages] {
  dict set keepouts [lindex $blockage 0] [lrange $blockage 1 end]
}
foreach layer $tile_keepout_layers {
  if {![dict exists $keepouts $layer]} {
    lappend failures "the tile's DEF blocks no keep-out on $layer"
    continue
  }
  set box [dict get $keepouts $layer]
  if {![covered gas_tile $layer $box]} {
    lappend failures "the tile's abstract leaves the keep-out $box open on $layer"
  }
  foreach tile [dict get $engine_facts tiles] {
    lassign $tile name x y orient
    lassign $box x1 y1 x2 y2
    switch $orient {
      N       { set placed [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
      FS      { set placed [list [expr {$x + $x1}] [expr {$y + $tile_height - $y2}] [expr {$x + $x2}] [expr {$y + $tile_height - $y1}]] }
      default { lappend failures "$name is placed $orient, which this check does not map"; continue }
    }
    dict set placed_keepouts $name $placed
    if {![covered gas_engine $layer $placed]} {
      lappend failures "the engine's abstract leaves $name's keep-out $placed open on $layer"
    }
  }
}
if {[llength [dict get $engine_facts tiles]] != 8} {
  lappend failures "[llength [dict get $engine_facts tiles]] tile instances in the engine's DEF, 8 expected"
}
if {[dict size $keepouts]} {
  lappend lines [format "keep-out   tile (%s) on %s" [join [lindex [dict values $keepouts] 0] " "] [dict keys $keepouts]]
}
foreach name [lsort [dict keys $placed_keepouts]] {
  lappend lines [format "keep-out   %s (%s)" $name [join [lmap value [dict get $placed_keepouts $name] {format %.3f $value}] " "]]
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Every sign-off feed point of a rail lies on a shape of that rail's pin,
# and every shape of the pin holds at least one.
set points [dict create VDD {} VSS {}]
set stream [open $::env(READBACK_FEEDS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^sources\.(VDD|VSS) = \[(.*)\]$} $line -> net list]} {
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\]} $list] {
      dict lappend points $net [list $layer $x $y]
    }
  }
}
close $stream
set supplies [dict get $facts gas_engine supplies]
foreach net {VDD VSS} {
  if {![llength [dict get $points $net]]} {
    lappend failures "no $net feed points in $::env(READBACK_FEEDS)"
    continue
  }
  if {![dict exists $supplies $net]} {
    continue
  }
  set boxes [lindex [dict get $supplies $net] 2]
  set held  [lrepeat [llength $boxes] 0]
  set lost  0
  foreach point [dict get $points $net] {
    lassign $point layer x y
    set found 0
    for {set index 0} {$index < [llength $boxes]} {incr index} {
      lassign [lindex $boxes $index] box_layer x1 y1 x2 y2
      if {$box_layer eq $layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
        lset held $index 1
        set found 1
      }
    }
    if {!$found} {
      incr lost
      if {$lost <= 5} {
        lappend failures "the $net feed point ($layer $x $y) lies on no shape of the pin"
      }
    }
  }
  set empty [llength [lsearch -all -exact $held 0]]
  if {$empty} {
    lappend failures "$empty shapes of $net hold no feed point"
  }
  lappend lines [format "feeds      %-3s %4d points on %3d shapes, %d off the pin" \
                   $net [llength [dict get $points $net]] [llength $boxes] $lost]
}

finish
