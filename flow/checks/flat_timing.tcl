# ----------------------------------------------------------------------------
# flat_timing.tcl : engine timed flat with every tile's own netlist
# ----------------------------------------------------------------------------
set flow_dir          [file dirname [file dirname [file normalize [info script]]]]
set mode              $::env(FLAT_MODE)
set corner            $::env(FLAT_CORNER)
set sdc_file          $::env(FLAT_SDC)
set report            $::env(FLAT_REPORT)
set tile_netlist      $::env(FLAT_TILE_NETLIST)
set tile_spef         $::env(FLAT_TILE_SPEF)
set min_annotated_pct $::env(FLAT_MIN_ANNOTATED_PCT)
set tile_count        8
set sram_masters      {fakeregfile_128x64 fakeram_256x64}
set ocv_derate        0.05
set started           [clock seconds]
set failures          {}
set notes             {}
file mkdir [file dirname $report]
file delete -force $report.body

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
# The first line of the report is the run's summary line. figures holds
# key and value pairs for the table below it.
set figures {}
proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set summary "flat_timing $::mode $::corner: $verdict"
  foreach {key value} $::figures {
    if {$key in {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unconstrained top_annotated_pct tile_annotated_pct
                 scan_en_arrival_ps scan_en_setup_ps scan_en_hold_ps scan_en_tree_cells}} {
      append summary " $key=$value"
    }
  }
  append summary " ([expr {[clock seconds] - $::started}] s)"
  if {[llength $::failures]} {
    append summary "; [join $::failures {; }]"
  }
  if {[llength $::notes]} {
    append summary "; [join $::notes {; }]"
  }
  set stream [open $::report w]
  puts $stream $summary
  puts $stream ""
  foreach {key value} $::figures {
    puts $stream [format "%-24s %s" $key $value]
  }
  foreach note $::notes {
    puts $stream "note: $note"
  }
  foreach failure $::failures {
    puts $stream "fault: $failure"
  }
  if {[file exists $::report.body]} {
    set body [open $::report.body]
    puts $stream ""
    puts -nonewline $stream [read $body]
    close $body
    file delete $::report.body
  }
  close $stream
  puts $summary
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# A scratch run times another engine netlist, with its own parasitics or
# none, so that the session can be tried before the engine is routed. It
# never passes.
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set engine_spef    $::env(FLAT_ENGINE_SPEF)
set scratch        0
if {[info exists ::env(FLAT_SCRATCH_NETLIST)] && $::env(FLAT_SCRATCH_NETLIST) ne ""} {
  set scratch        1
  set engine_netlist $::env(FLAT_SCRATCH_NETLIST)
  set engine_spef    [expr {[info exists ::env(FLAT_SCRATCH_SPEF)] ? $::env(FLAT_SCRATCH_SPEF) : ""}]
  set scratch_text   "scratch run on $engine_netlist, not a result"
  puts "flat_timing: WARNING $scratch_text"
  lappend failures $scratch_text
}
lappend figures mode $mode corner $corner constraints $sdc_file
lappend figures engine_netlist $engine_netlist engine_spef [expr {$engine_spef eq "" ? "none" : $engine_spef}]
lappend figures tile_netlist $tile_netlist tile_spef $tile_spef

set inputs [list $sdc_file $engine_netlist $tile_netlist $tile_spef]
if {$engine_spef ne ""} {
  lappend inputs $engine_spef
} elseif {!$scratch} {
  lappend failures "no engine SPEF named"
}
set missing 0
foreach input $inputs {
  if {![file isfile $input]} {
    lappend failures "missing input $input"
    set missing 1
  }
}
if {$missing} {
  finish
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
# Each step's messages are caught and passed on to the log. An error ends
# the run, and a warning fails it.
proc read_step {label body} {
  set ::step_output ""
  if {[catch {uplevel 1 [list with_output_to_variable ::step_output $body]} message]} {
    puts -nonewline $::step_output
    set faults [regexp -all -line -inline {^\[ERROR[^\n]*} $::step_output]
    lappend ::failures "error while reading $label: [expr {[llength $faults] ? [lindex $faults 0] : $message}]"
    finish
  }
  puts -nonewline $::step_output
  set faults [regexp -all -line -inline {^\[(?:WARNING|ERROR)[^\n]*} $::step_output]
  if {[llength $faults]} {
    lappend ::failures "[llength $faults] warnings while reading $label, as [lindex $faults 0]"
  }
}

# Liberty alone, with no LEF, so that the timer keeps every tile instance as
# a hierarchy of its own for read_spef -path. The link says so in a warning,
# which is expected here.
read_step "libraries and netlists" {
  set flavours      {LVT RVT SLVT}
  set platform_read liberty
  source $flow_dir/common/platform.tcl
  foreach master $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  read_verilog $tile_netlist
  read_verilog $engine_netlist
}
if {[catch {link_design gas_engine} message]} {
  lappend failures "error while linking: $message"
  finish
}

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "gas_tile"} {
    if {[get_property $cell is_hierarchical]} {
      lappend tiles [get_full_name $cell]
    } else {
      lappend failures "[get_full_name $cell] is not linked to the tile netlist (black box or timing model)"
    }
  }
}
lappend figures tiles [llength $tiles]
if {[llength $tiles] != $tile_count} {
  lappend failures "[llength $tiles] tile instances with the tile netlist, $tile_count expected"
}

# FLAT_FAULT_SKIP_SPEF names one tile instance whose parasitics are left
# out. It exists only to show that the annotation limit catches it.
set skipped_tile ""
if {[info exists ::env(FLAT_FAULT_SKIP_SPEF)]} {
  set skipped_tile $::env(FLAT_FAULT_SKIP_SPEF)
  lappend notes "fault injected: no parasitics read for $skipped_tile"
}
read_step parasitics {
  if {$engine_spef ne ""} {
    read_spef $engine_spef
  }
  foreach tile $tiles {
    if {$tile ne $skipped_tile} {
      read_spef -path $tile $tile_spef
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitic annotation by level
# ----------------------------------------------------------------------------
# Drivers are the leaf output pins on a net and the engine's input ports.
# Those that the report names as wholly or partly unannotated are counted
# against the level that holds them. An output pin on no net, such as a
# spare cell's or an unused carry output, drives no wire and counts in
# neither figure.
proc level_of {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::tiles && [string first / $name] > 0} {
    return tile
  }
  return top
}

set drivers [dict create top 0 tile 0]
set open_outputs [dict create]
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
    dict set open_outputs [get_full_name $pin] 1
    continue
  }
  dict incr drivers [level_of [get_full_name $pin]]
}
dict incr drivers top [llength [all_inputs]]

set annotation_file [file rootname $report]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set unannotated [dict create top 0 tile 0]
set expected    0
set listed      0
set stream [open $annotation_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
    if {$listed != $expected} {
      lappend failures "annotation report lists $listed of $expected drivers"
    }
    set expected $count
    set listed   0
  } elseif {[regexp {^ +(\S+)$} $line -> name]} {
    if {![dict exists $open_outputs $name]} {
      dict incr unannotated [level_of $name]
    }
    incr listed
  } elseif {$line ne ""} {
    lappend failures "unparsed line in the annotation report: $line"
  }
}
close $stream
if {$listed != $expected} {
  lappend failures "annotation report lists $listed of $expected drivers"
}

# Delays are found once here, so that the timer's own warning on nets
# without parasitics comes out ahead of the constraints step. The limit
# below judges those nets.
sta::find_delays

lappend figures open_outputs [dict size $open_outputs]
foreach level {top tile} {
  set total [dict get $drivers $level]
  set share [expr {$total ? 100.0 * ($total - [dict get $unannotated $level]) / $total : 0.0}]
  lappend figures ${level}_drivers $total ${level}_unannotated [dict get $unannotated $level]
  lappend figures ${level}_annotated_pct [format %.2f $share]
  if {$share < $min_annotated_pct} {
    lappend failures [format "%s annotation %.2f%% below %.2f%%" $level $share $min_annotated_pct]
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# FLAT_FAULT_PERIOD_SCALE shortens every clock that the constraints create.
# It exists only to show that the check fails on a missed clock.
if {[info exists ::env(FLAT_FAULT_PERIOD_SCALE)]} {
  set period_scale $::env(FLAT_FAULT_PERIOD_SCALE)
  lappend notes "fault injected: clock periods scaled by $period_scale"
  rename create_clock sdc_create_clock
  proc create_clock {args} {
    set index [lsearch -exact $args -period]
    lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $::period_scale}]
    uplevel 1 [list sdc_create_clock {*}$args]
  }
}

# The specification's OCV of 5% on every cell and net, early and late, is
# set again after the mode's file, so that it holds whatever the file sets.
read_step constraints {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_timing_derate -late  [expr {1.0 + $ocv_derate}]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc picoseconds {seconds} {
  if {abs($seconds) > 1.0} {
    return none
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  lappend figures ${name}_wns_ps [picoseconds $worst] ${name}_tns_ps [picoseconds $total]
  if {[picoseconds $worst] eq "none"} {
    lappend failures "no $name path is timed"
  } elseif {$worst < 0} {
    lappend failures "$name slack [picoseconds $worst] ps"
  }
}

# ----------------------------------------------------------------------------
# Accumulate loop
# ----------------------------------------------------------------------------
# The read-modify-write loop leaves each tile: its read address and enable
# reach the sum banks, their read data returns to a tile register in the
# next cycle, and the add and forwarding close inside the tile. The three
# parts are reported apart, at the mode's corner.
set loop_address [get_pins -quiet {u_mem*.u_sum*.u_macro/raddr_in* u_mem*.u_sum*.u_macro/ren_in}]
set loop_read    [get_pins -quiet {u_mem*.u_sum*.u_macro/rdata_out*}]
set loop_add     [get_cells -quiet -hierarchical {u_accumulate.*}]
if {[llength $loop_address] == 0 || [llength $loop_read] == 0 || [llength $loop_add] == 0} {
  lappend failures "no sum bank read pins or accumulate registers found for the accumulate loop"
} else {
  foreach {name paths} [list loop_address [find_timing_paths -to $loop_address -path_delay max] \
                             loop_read    [find_timing_paths -through $loop_read -path_delay max] \
                             loop_add     [find_timing_paths -to $loop_add -path_delay max]] {
    if {[llength $paths] == 0} {
      lappend failures "no $name path is timed"
      continue
    }
    lappend figures ${name}_setup_ps [picoseconds [[lindex $paths 0] slack]]
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# In the shift mode scan_en switches at the test clock. The SE pin of every
# scan flip-flop and clock gate, at the top and in each tile, must be reached
# from the port through buffers and inverters alone and must end a timed
# setup and a timed hold path from it. Spare flip-flops (spare_*) stay off
# the chains with SE tied low, and are counted apart. The func mode holds
# scan_en at 0, so the tree is not measured there.
proc group_of {name} {
  if {[level_of $name] eq "tile"} {
    return [lindex [split $name /] 0]
  }
  return top
}

set enable_groups [concat top $tiles]
set enable_timed  [expr {$mode eq "shift"}]
if {!$enable_timed} {
  lappend figures scan_en_tree "not measured in mode $mode"
} else {
  # SE pins by group
  foreach group $enable_groups {
    foreach kind {flops gates cells} {
      set tally($group,$kind) 0
    }
  }
  set enable_pins [dict create]
  set spare_pins  0
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match spare_* [lindex [split [get_full_name $pin] /] end-1]]} {
      incr spare_pins
      continue
    }
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match SDFH* $master]} {
      set kind flops
    } elseif {[string match ICG* $master]} {
      set kind gates
    } else {
      continue
    }
    set name [get_full_name $pin]
    dict set enable_pins $name 1
    incr tally([group_of $name],$kind)
  }
  if {[dict size $enable_pins] == 0} {
    lappend failures "no SE pin of a scan flip-flop or clock gate found"
  }
  lappend figures scan_en_spare_pins $spare_pins

  # Walk from the port
  # A tile's input pin is crossed by the net of the same name inside the
  # tile, which is how the netlist reader names a port's net.
  set reached [dict create]
  set visited [dict create]
  set others  {}
  set nets    [get_nets -of_objects [get_ports scan_en]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set name [get_full_name $pin]
      if {[get_property $pin is_hierarchical]} {
        lappend nets {*}[get_nets -quiet $name]
      } elseif {[dict exists $enable_pins $name]} {
        dict set reached $name 1
      } else {
        set cell     [get_property $pin instance]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          incr tally([group_of $name],cells)
          lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          lappend others $name
        }
      }
    }
  }
  set unreached {}
  foreach name [dict keys $enable_pins] {
    if {![dict exists $reached $name]} {
      lappend unreached $name
    }
  }
  if {[llength $unreached]} {
    lappend failures "[llength $unreached] of [dict size $enable_pins] SE pins not reached from scan_en\
      through buffers and inverters, as [lindex $unreached 0]"
  }

  # Paths from the port
  # One path for each endpoint and path group. An SE pin ends a path
  # launched on its own clock and, under the bound between the clocks, one
  # launched on the other, so it is listed twice for setup.
  set timed_count [dict create]
  foreach {side check} {max setup min hold} {
    set worst_end($check) ""
    set timed [dict create]
    foreach end [find_timing_paths -from [get_ports scan_en] -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set name  [get_full_name [[$end path] pin]]
      set group [group_of $name]
      dict set timed $name 1
      if {![info exists slack($check,$group)] || [$end slack] < $slack($check,$group)} {
        set slack($check,$group) [$end slack]
      }
      if {$worst_end($check) eq "" || [$end slack] < [$worst_end($check) slack]} {
        set worst_end($check) $end
      }
      if {$check eq "setup" && (![info exists latest($group)]
                                || [$end data_arrival_time] > [$latest($group) data_arrival_time])} {
        set latest($group) $end
      }
    }
    dict set timed_count $check [dict size $timed]
    set untimed {}
    foreach name [dict keys $enable_pins] {
      if {![dict exists $timed $name]} {
        lappend untimed $name
      }
    }
    if {[llength $untimed]} {
      lappend failures "[llength $untimed] of [dict size $enable_pins] SE pins end no $check path from scan_en,\
        as [lindex $untimed 0]"
    }
  }

  # Arrival with the input delay, and from the port
  set latest_end   ""
  set latest_group ""
  foreach group $enable_groups {
    if {![info exists latest($group)]} {
      set arrival($group)   none
      set insertion($group) none
      continue
    }
    set end               $latest($group)
    set arrival($group)   [picoseconds [$end data_arrival_time]]
    set insertion($group) [picoseconds [expr {[$end data_arrival_time] - [[lindex [$end points] 0] arrival]}]]
    if {$latest_end eq "" || [$end data_arrival_time] > [$latest_end data_arrival_time]} {
      set latest_end   $end
      set latest_group $group
    }
  }

  set tile_pins  0
  set tile_cells 0
  foreach tile $tiles {
    incr tile_pins  [expr {$tally($tile,flops) + $tally($tile,gates)}]
    incr tile_cells $tally($tile,cells)
  }
  lappend figures scan_en_top_pins     [expr {$tally(top,flops) + $tally(top,gates)}]
  lappend figures scan_en_tile_pins    $tile_pins
  lappend figures scan_en_unreached    [llength $unreached]
  lappend figures scan_en_other_loads  [llength $others]
  lappend figures scan_en_top_cells    $tally(top,cells)
  lappend figures scan_en_tile_cells   $tile_cells
  lappend figures scan_en_tree_cells   [expr {$tally(top,cells) + $tile_cells}]
  lappend figures scan_en_arrival_ps   [expr {$latest_group eq "" ? "none" : $arrival($latest_group)}]
  lappend figures scan_en_insertion_ps [expr {$latest_group eq "" ? "none" : $insertion($latest_group)}]

  # An SE pin without a path has failed above.
  foreach check {setup hold} {
    if {$worst_end($check) eq ""} {
      lappend figures scan_en_${check}_ps none
    } else {
      lappend figures scan_en_${check}_ps [picoseconds [$worst_end($check) slack]]
      if {[$worst_end($check) slack] < 0} {
        lappend failures "scan_en $check slack [picoseconds [$worst_end($check) slack]] ps"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# An input port that drives nothing is listed by the timer but ends no path,
# so it is reported as unread and not counted.
set endpoint_file [file rootname $report]_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $endpoint_file
set endpoints {}
set unread    {}
set expected  0
set stream [open $endpoint_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
    set expected $count
  } elseif {[regexp {^ +(\S+)$} $line -> name]} {
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      lappend unread $name
    } else {
      lappend endpoints $name
    }
  } elseif {$line ne ""} {
    lappend failures "unparsed line in the endpoint report: $line"
  }
}
close $stream
if {[llength $endpoints] + [llength $unread] != $expected} {
  lappend failures "endpoint report lists [expr {[llength $endpoints] + [llength $unread]}] of $expected endpoints"
}
lappend figures unconstrained [llength $endpoints] unread_inputs [llength $unread]
if {[llength $endpoints]} {
  lappend failures "[llength $endpoints] unconstrained endpoints, as [lindex $endpoints 0]"
}

# ----------------------------------------------------------------------------
# Clock latency at the registers
# ----------------------------------------------------------------------------
# Late clock arrival at every edge-triggered register's clock pin, derates
# included, for the top's own registers and for each tile's. The SRAMs'
# clock pins are left out.
set latency_file [file rootname $report]_latency.txt
set stream [open $latency_file w]
puts $stream "inputs: $engine_netlist, [expr {$engine_spef eq {} ? {no engine SPEF} : $engine_spef}],\
  $tile_netlist, $tile_spef[expr {$scratch ? {, scratch run, not a result} : {}}]"
puts $stream [format "%-8s %-10s %9s %9s %9s %9s %9s" clock registers count min_ps mean_ps max_ps spread_ps]
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_property $pin instance] ref_name] in $sram_masters} {
      continue
    }
    set name  [get_full_name $pin]
    set group [expr {[level_of $name] eq "tile" ? [lindex [split $name /] 0] : "top"}]
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
    if {$group ne "top"} {
      dict lappend arrivals tiles [get_property $pin arrival_max_rise]
    }
  }
  foreach group [concat top tiles $tiles] {
    if {![dict exists $arrivals $group]} {
      continue
    }
    set values [dict get $arrivals $group]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $stream [format "%-8s %-10s %9d %9.1f %9.1f %9.1f %9.1f" $clock_name $group [llength $values] \
                    $low $mean $high [expr {$high - $low}]]
  }
}
close $stream
if {[info exists ::env(FLAT_LATENCY)]} {
  file copy -force $latency_file $::env(FLAT_LATENCY)
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set body $report.body
set stream [open $body w]
puts $stream "Clock latency at the registers (ps, late, derated)"
set latency [open $latency_file]
puts -nonewline $stream [read $latency]
close $latency
puts $stream "\nUnconstrained endpoints: [llength $endpoints] [lrange $endpoints 0 49]"
puts $stream "Unread inputs: $unread"
close $stream
report_checks -path_delay max -format end -group_path_count 20  >> $body
report_checks -path_delay min -format end -group_path_count 20  >> $body
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $body
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $body

# Scan enable tree and its worst paths
set stream [open $body a]
puts $stream "\nScan enable tree"
if {!$enable_timed} {
  puts $stream "Not measured in mode $mode, which holds scan_en at 0."
  close $stream
} else {
  puts $stream "Arrival is the latest at an SE pin, from the launching clock edge and with the input delay."
  puts $stream "Insertion is that path's delay from the port. Slack is the worst of the paths from scan_en."
  puts $stream [format "%-8s %7s %6s %10s %11s %13s %9s %9s" group flops gates tree_cells arrival_ps insertion_ps \
                  setup_ps hold_ps]
  foreach group $enable_groups {
    set row [list $group $tally($group,flops) $tally($group,gates) $tally($group,cells) $arrival($group) $insertion($group)]
    foreach check {setup hold} {
      lappend row [expr {[info exists slack($check,$group)] ? [picoseconds $slack($check,$group)] : "none"}]
    }
    puts $stream [format "%-8s %7s %6s %10s %11s %13s %9s %9s" {*}$row]
  }
  puts $stream "Endpoints timed from scan_en: [dict get $timed_count setup] for setup, [dict get $timed_count hold] for hold"
  puts $stream "Unreached SE pins: [llength $unreached] [lrange $unreached 0 19]"
  puts $stream "Other loads of the tree: [llength $others] [lrange $others 0 19]"
  close $stream
  foreach {check side} {setup max hold min} {
    if {$worst_end($check) ne ""} {
      report_checks -from [get_ports scan_en] -to [[$worst_end($check) path] pin] -path_delay $side \
        -path_group [list [$worst_end($check) path_group_name]] -fields {slew cap fanout} -digits 1 >> $body
    }
  }
}

finish
