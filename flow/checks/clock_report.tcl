# ----------------------------------------------------------------------------
# clock_report.tcl : core utilization and register clock latency at SS
# ----------------------------------------------------------------------------
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set level     $::env(CLOCK_LEVEL)
set report    $::env(CLOCK_REPORT)
set database  $::env(CLOCK_DB)
set spef_file $::env(CLOCK_SPEF)
set sdc_file  $::env(CLOCK_SDC)
set scratch   0
file mkdir [file dirname $report]

# A scratch run reads another engine database for a trial. Its figures are
# written but the run fails.
if {$level eq "engine" && [info exists ::env(CLOCK_SCRATCH_DB)] && $::env(CLOCK_SCRATCH_DB) ne ""} {
  set scratch   1
  set database  $::env(CLOCK_SCRATCH_DB)
  set spef_file [expr {[info exists ::env(CLOCK_SCRATCH_SPEF)] ? $::env(CLOCK_SCRATCH_SPEF) : ""}]
  puts "clock_report: WARNING scratch run on $database, not a result"
}

set inputs [list $database $sdc_file]
if {$spef_file ne "" || !$scratch} {
  lappend inputs $spef_file
}
if {$level eq "engine"} {
  lappend inputs $::env(TILE_LIB)
}
foreach input $inputs {
  if {![file isfile $input]} {
    error "clock_report: missing input '$input' for the $level"
  }
}

# ----------------------------------------------------------------------------
# Views, layout and constraints
# ----------------------------------------------------------------------------
set corner        SS
set flavours      {LVT RVT SLVT}
set platform_read liberty
source $flow_dir/common/platform.tcl
if {$level eq "engine"} {
  source $flow_dir/engine/views.tcl
}
read_db $database
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Utilization of the core
# ----------------------------------------------------------------------------
# The free core area is the rows' area less what macros, tiles and hard
# placement blockages cover of them. Standard cells are all cells but
# fillers, taps and blocks.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set covers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend covers [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
    lappend covers [$blockage getBBox]
  }
}

proc covered_length {row_box covers} {
  set spans {}
  foreach box $covers {
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      set low  [expr {max([$box xMin], [$row_box xMin])}]
      set high [expr {min([$box xMax], [$row_box xMax])}]
      if {$high > $low} {
        lappend spans [list $low $high]
      }
    }
  }
  set length 0
  set reach  -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $reach} {
      incr length [expr {$high - $low}]
      set reach $high
    } elseif {$high > $reach} {
      incr length [expr {$high - $reach}]
      set reach $high
    }
  }
  return $length
}

set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx] - [covered_length $box $covers]) * [$box dy]}]
}
set free_area [expr {$free_area / $dbu / $dbu}]

set areas [dict create cells 0.0 taps 0.0 fillers 0.0 macros 0.0 tiles 0.0]
set counts [dict create cells 0 taps 0 fillers 0 macros 0 tiles 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "gas_tile" ? "tiles" : "macros"}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fillers
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind taps
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
if {$free_area <= 0.0} {
  error "clock_report: no free core area in $database"
}

# ----------------------------------------------------------------------------
# Clock latency at the registers
# ----------------------------------------------------------------------------
# Late clock arrival at SS, derates included, at every edge-triggered
# register's clock pin, by clock. Clock pins of macros and tiles are listed
# apart.
set block_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set block_cells [$inst getName] 1
  }
}

set latency {}
foreach clock [all_clocks] {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![dict exists $block_cells [get_full_name [get_property $pin instance]]]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $values] == 0} {
    error "clock_report: no register on clock [get_property $clock name] in the $level"
  }
  lappend latency [list [get_property $clock name] [llength $values] [tcl::mathfunc::min {*}$values] \
                     [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set block_pins {}
foreach name [dict keys $block_cells] {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
      lappend block_pins [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set stream [open $report w]
set utilization [expr {100.0 * [dict get $areas cells] / $free_area}]
puts $stream [format "clocks %s: %s utilization %.1f%%%s" $level \
                [expr {$scratch ? "FAIL" : "measured,"}] $utilization [expr {$scratch ? ", scratch run, not a result" : ""}]]
puts $stream "inputs: $database, [expr {$spef_file eq {} ? {placement estimates} : $spef_file}], $sdc_file"
puts $stream ""
puts $stream [format "%-28s %12s %8s" area um2 count]
puts $stream [format "%-28s %12.1f" "free core area" $free_area]
foreach kind {cells taps fillers macros tiles} {
  puts $stream [format "%-28s %12.1f %8d" $kind [dict get $areas $kind] [dict get $counts $kind]]
}
puts $stream [format "%-28s %12.1f%%" "standard-cell utilization" $utilization]
puts $stream ""
puts $stream [format "%-8s %9s %9s %9s %9s %9s" clock registers min_ps mean_ps max_ps skew_ps]
foreach entry $latency {
  lassign $entry name count low mean high
  puts $stream [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f" $name $count $low $mean $high [expr {$high - $low}]]
}
if {[llength $block_pins]} {
  puts $stream ""
  puts $stream [format "%-36s %12s" "macro and tile clock pin" arrival_ps]
  foreach entry [lsort -index 0 $block_pins] {
    puts $stream [format "%-36s %12.1f" {*}$entry]
  }
}
close $stream
report_clock_skew -digits 1 >> $report
if {$level eq "engine"} {
  report_clock_skew -include_internal_latency -digits 1 >> $report
}
puts "clock_report: $level utilization [format %.1f $utilization]%"
exit [expr {$scratch ? 1 : 0}]
