# ----------------------------------------------------------------------------
# apply.tcl : logic patch onto the routed engine's connections
# ----------------------------------------------------------------------------
set out_dir    $::env(ECO_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

read_db $::env(ECO_START)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The table holds the patch's spares, connections and new nets, a row each,
# with tab-separated fields.
set spares      {}
set connections {}
set new_names   {}
set stream [open $::env(ECO_PATCH_TABLE)]
while {[gets $stream line] >= 0} {
  set fields [lassign [split $line \t] kind]
  switch -- $kind {
    spare      { lappend spares $fields }
    connection { lappend connections $fields }
    new_net    { lappend new_names {*}$fields }
    default    { error "apply.tcl: unknown row in the patch table: $line" }
  }
}
close $stream

# A name may come as the netlist writes it, escaped with a leading backslash.
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL" && [string index $name 0] eq "\\"} {
    set object [$::block find$kind [string trimright [string range $name 1 end]]]
  }
  return $object
}

# ----------------------------------------------------------------------------
# Cell places and masters before the patch
# ----------------------------------------------------------------------------
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                       [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# ----------------------------------------------------------------------------
# Spares the patch uses
# ----------------------------------------------------------------------------
# A master other than the database's would need a new cell, so it is refused.
set used [dict create]
foreach entry $spares {
  lassign $entry name patch_master
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    error "apply.tcl: spare $name is not in the start database"
  }
  set master [[$inst getMaster] getName]
  if {$patch_master ne $master} {
    error "apply.tcl: spare $name is $master in the start database, the patch names $patch_master"
  }
  if {![string match spare_* [$inst getName]]} {
    error "apply.tcl: $name is listed as a spare but is not named as one"
  }
  dict set used [$inst getName] 0
}

# ----------------------------------------------------------------------------
# New nets
# ----------------------------------------------------------------------------
set new_nets [dict create]
foreach name $new_names {
  if {[find_object Net $name] ne "NULL"} {
    error "apply.tcl: new net $name is already in the start database"
  }
  if {[dict exists $new_nets $name]} {
    error "apply.tcl: new net $name is listed twice"
  }
  dict set new_nets $name 0
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Each entry moves one pin and holds nothing else, so no place, orientation
# or master can change through it.
set moves   {}
set pins    [dict create]
set touched [dict create]
foreach entry $connections {
  lassign $entry instance pin net
  set inst [find_object Inst $instance]
  if {$inst eq "NULL"} {
    error "apply.tcl: instance $instance is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "apply.tcl: [[$inst getMaster] getName] of $instance has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "apply.tcl: $instance/$pin is a supply pin"
  }
  set key "[$inst getName]/$pin"
  if {[dict exists $pins $key]} {
    error "apply.tcl: $key is listed twice"
  }
  dict set pins $key 1
  if {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
    error "apply.tcl: spare [$inst getName] is connected but not listed as used"
  }
  if {[dict exists $used [$inst getName]]} {
    dict incr used [$inst getName]
  }

  if {[dict exists $new_nets $net]} {
    set target $net
    dict incr new_nets $net
  } else {
    set target [find_object Net $net]
    if {$target eq "NULL"} {
      error "apply.tcl: net $net of $key is neither in the start database nor a new net"
    }
    if {[$target getSigType] in {POWER GROUND}} {
      error "apply.tcl: net $net of $key is a supply net"
    }
    set target [$target getName]
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $target} {
    error "apply.tcl: $key is already on $target"
  }
  lappend moves $iterm $target
}
dict for {name count} $used {
  if {$count == 0} {
    error "apply.tcl: spare $name is listed as used but has no connection"
  }
}
dict for {name count} $new_nets {
  if {$count == 0} {
    error "apply.tcl: new net $name has no pin"
  }
}

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------
# The spares' tie nets are dont_touch, which refuses any pin move on them.
# The mark comes off a net or cell for its own edit and goes back on after.
proc release_touch {objects} {
  set released {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend released $object
    }
  }
  return $released
}
proc restore_touch {objects} {
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

dict for {name count} $new_nets {
  odb::dbNet_create $block $name
}
foreach {iterm target} $moves {
  set old [$iterm getNet]
  set new [$block findNet $target]
  set released [release_touch [list $old $new [$iterm getInst]]]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $new
  restore_touch $released
  dict set touched $target 1
}

# ----------------------------------------------------------------------------
# Drivers and loads of the touched nets
# ----------------------------------------------------------------------------
# Two drivers would short, and loads without a driver would float. A net
# that keeps its driver but loses every load is only reported.
set unloaded {}
set emptied  {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set drivers 0
  set loads   0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    error "apply.tcl: net $name has $drivers drivers after the patch"
  }
  if {$drivers == 0 && $loads > 0} {
    error "apply.tcl: net $name has $loads loads and no driver after the patch"
  }
  if {$drivers == 0 && $loads == 0} {
    lappend emptied $name
  } elseif {$loads == 0} {
    lappend unloaded $name
  }
}

# ----------------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------------
set places_after [cell_places]
if {[dict size $places_after] != [dict size $places_before]} {
  error "apply.tcl: [dict size $places_before] cells before the patch, [dict size $places_after] after"
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    error "apply.tcl: cell $name changed from $place"
  }
}

# ----------------------------------------------------------------------------
# Wires off the touched nets
# ----------------------------------------------------------------------------
# Every net whose pins changed is routed again in full, so its old wires
# and guides go.
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set released [release_touch [list $net]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  $net clearGuides
  restore_touch $released
}

set stream [open $report_dir/apply_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream
set stream [open $report_dir/apply.txt w]
puts $stream [format "%-24s %s" connections [expr {[llength $moves] / 2}]]
puts $stream [format "%-24s %s" new_nets [dict size $new_nets]]
puts $stream [format "%-24s %s" spares_connected [dict size $used]]
puts $stream [format "%-24s %s" nets_touched [dict size $touched]]
puts $stream [format "%-24s %s" wires_removed $cleared]
puts $stream [format "%-24s %s" nets_without_load [llength $unloaded]]
puts $stream [format "%-24s %s" nets_without_pins [llength $emptied]]
foreach name $unloaded {
  puts $stream "without load: $name"
}
foreach name $emptied {
  puts $stream "without pins: $name"
}
close $stream

puts "eco_apply: [expr {[llength $moves] / 2}] pins moved, [dict size $new_nets] new nets,\
  [dict size $used] spares connected, [dict size $touched] nets touched, $cleared wires removed"
puts "eco_apply: [llength $unloaded] nets left without load[expr {[llength $unloaded] ? ": [join $unloaded { }]" : ""}]"
if {[llength $emptied]} {
  puts "eco_apply: [llength $emptied] nets left without pins: [join $emptied { }]"
}

write_db $out_dir/apply.odb
