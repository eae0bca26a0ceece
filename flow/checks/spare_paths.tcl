# ----------------------------------------------------------------------------
# spare_paths.tcl : worst setup paths and their nearest spare group
# ----------------------------------------------------------------------------
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set level     $::env(SPARE_LEVEL)
set report    $::env(SPARE_REPORT)
set database  $::env(SPARE_DB)
set spef_file $::env(SPARE_SPEF)
set sdc_file  $::env(SPARE_SDC)
set groups    $::env(SPARE_GROUPS)
set count     10
file mkdir [file dirname $report]

set inputs [list $database $spef_file $sdc_file $groups]
if {$level eq "engine"} {
  lappend inputs $::env(TILE_LIB)
}
foreach input $inputs {
  if {![file isfile $input]} {
    error "spare_paths: missing input '$input' for the $level"
  }
}

# ----------------------------------------------------------------------------
# Views, layout and constraints at SS
# ----------------------------------------------------------------------------
set corner        SS
set flavours      {LVT RVT SLVT}
set platform_read liberty
source $flow_dir/common/platform.tcl
if {$level eq "engine"} {
  source $flow_dir/engine/views.tcl
}
read_db $database
read_spef $spef_file
# The SDC takes the port budgets from the built tree's mean latency.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
set boxes {}
set stream [open $groups]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [llength $line] != 6} {
    continue
  }
  lassign $line name cells x1 y1 x2 y2
  lappend boxes [list $name $x1 $y1 $x2 $y2]
}
close $stream
if {[llength $boxes] == 0} {
  error "spare_paths: no group in $groups"
}

# Distance in um from a point to a group's box, zero inside it
proc box_distance {x y box} {
  lassign $box name x1 y1 x2 y2
  set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0)}]
  set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0)}]
  return [expr {$dx + $dy}]
}

# ----------------------------------------------------------------------------
# Worst paths, one per endpoint
# ----------------------------------------------------------------------------
# A path's distance is that of its cell nearest to any group. Tiles and
# macros on a path are skipped, since their cells are inside them.
set out [open $report w]
puts $out "spare_paths $level: the $count worst setup paths at SS and the spare group nearest to each"
puts $out "inputs: $database, $spef_file, $sdc_file, $groups"
puts $out ""
puts $out [format "%-4s %9s %6s %-8s %8s  %s" rank slack_ps cells group dist_um "startpoint -> endpoint"]
set rank 0
# Paths come by path group, so the worst of all groups are taken here.
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
  lappend paths [list [get_property $path slack] $path]
}
foreach entry [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
  set path [lindex $entry 1]
  incr rank
  set best_group ""
  set best_distance 1e9
  set seen [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set owner [[sta::sta_to_db_pin $pin] getInst]
    if {[[$owner getMaster] isBlock] || [dict exists $seen [$owner getName]]} {
      continue
    }
    dict set seen [$owner getName] 1
    set box [$owner getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach group $boxes {
      set distance [box_distance $x $y $group]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_group [lindex $group 0]
      }
    }
  }
  set cells [dict size $seen]
  if {$cells == 0} {
    error "spare_paths: path $rank has no placed cell"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $out [format "%-4d %9.1f %6d %-8s %8.1f  %s -> %s" $rank [get_property $path slack] \
               $cells $best_group $best_distance $start $end]
}
close $out
if {$rank == 0} {
  error "spare_paths: no setup path found"
}
puts "spare_paths: $rank paths of the $level written to $report"
