# ----------------------------------------------------------------------------
# hold_groups.tcl : top hold buffers by launch, capture and clock arrival
# ----------------------------------------------------------------------------
set flow_dir       [file dirname [file dirname [file normalize [info script]]]]
set sdc_file       $::env(HOLD_SDC)
set report         $::env(HOLD_REPORT)
set engine_netlist $::env(HOLD_ENGINE_NETLIST)
set engine_spef    $::env(HOLD_ENGINE_SPEF)
set tile_netlist   $::env(HOLD_TILE_NETLIST)
set tile_spef      $::env(HOLD_TILE_SPEF)
set tile_lib(SS)   $::env(HOLD_TILE_LIB_SS)
set tile_lib(FF)   $::env(HOLD_TILE_LIB_FF)
set tile_count     8
set sram_masters   {fakeregfile_128x64 fakeram_256x64}
set ocv_derate     0.05
set started        [clock seconds]
set faults         {}
file mkdir [file dirname $report]
file delete -force $report $report.cells

# A fault ends the run without a report.
proc stop_on_faults {} {
  if {[llength $::faults] == 0} {
    return
  }
  foreach fault [lrange $::faults 0 19] {
    puts "hold_groups: fault: $fault"
  }
  if {[llength $::faults] > 20} {
    puts "hold_groups: [expr {[llength $::faults] - 20}] more faults"
  }
  puts "hold_groups: FAIL, [llength $::faults] faults, no report written"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach input [list $sdc_file $engine_netlist $engine_spef $tile_netlist $tile_spef $tile_lib(SS) $tile_lib(FF)] {
  if {![file isfile $input]} {
    lappend faults "missing input $input"
  }
}
stop_on_faults

# ----------------------------------------------------------------------------
# Flat design at SS and FF
# ----------------------------------------------------------------------------
# Liberty alone, so that every tile instance stays a hierarchy of its own
# for read_spef -path, as in the flat timing check.
set flavours      {LVT RVT SLVT}
set platform_read liberty
define_corners slow fast
foreach {liberty_corner corner} {slow SS fast FF} {
  source $flow_dir/common/platform.tcl
  foreach master $sram_masters {
    read_liberty -corner $liberty_corner $platform_dir/lib/NLDM/$master.lib
  }
}
read_verilog $tile_netlist
read_verilog $engine_netlist
if {[catch {link_design gas_engine} message]} {
  lappend faults "error while linking: $message"
  stop_on_faults
}

set tiles {}
foreach cell [get_cells u_tile*] {
  if {[get_property $cell ref_name] eq "gas_tile" && [get_property $cell is_hierarchical]} {
    lappend tiles [get_full_name $cell]
  }
}
if {[llength $tiles] != $tile_count} {
  lappend faults "[llength $tiles] tile instances linked to the tile netlist, $tile_count expected"
  stop_on_faults
}

read_spef $engine_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# HOLD_FAULT_DISCONNECT names a hold buffer whose input is cut here. It
# exists only to show that a buffer without a timed path fails the run.
if {[info exists ::env(HOLD_FAULT_DISCONNECT)]} {
  set cut_pin [get_pins $::env(HOLD_FAULT_DISCONNECT)/A]
  puts "hold_groups: fault injected, input of $::env(HOLD_FAULT_DISCONNECT) cut"
  disconnect_pin [get_nets -of_objects $cut_pin] $cut_pin
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The functional mode as the hold repair saw it: scan_en free with the shift
# mode's minimum delay, so that the buffers on SI and SE paths are timed.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay [get_ports scan_en]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]

# The port budgets count from these registers' clock pins, as the SDC chose them.
set reference_pins [dict create]
foreach clock {clk pclk} {
  set reference [at_mean_arrival $clock]
  set reference_index [lsearch -exact $reference -reference_pin]
  if {$reference_index < 0} {
    lappend faults "no reference pin for the $clock port budgets"
    stop_on_faults
  }
  dict set reference_pins $clock [lindex $reference [expr {$reference_index + 1}]]
}
set reference_pin [dict get $reference_pins clk]
set hold_ff_ps [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]

# ----------------------------------------------------------------------------
# Clock arrival at a pin
# ----------------------------------------------------------------------------
# Late arrival with the derates, in ps, as the clock report gives it. With
# both corners in one session a pin's properties hold the worst of the two,
# so the arrival at a corner is read from the capture clock path of the
# worst hold check at the same instance and clock pin. A port counts from
# the reference pin of its budget.
set arrival_of [dict create]
proc arrival {pin corner} {
  set name [get_full_name $pin]
  if {[dict exists $::arrival_of $name,$corner]} {
    return [dict get $::arrival_of $name,$corner]
  }
  set scene [expr {$corner eq "SS" ? "slow" : "fast"}]
  set checked {}
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other direction] eq "input" && ![get_property $other is_register_clock]} {
      lappend checked $other
    }
  }
  set found ""
  if {[llength $checked]} {
    foreach end [find_timing_paths -to $checked -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1] {
      if {[$end is_check] && [get_full_name [[$end target_clk_path] pin]] eq $name} {
        set found [expr {[[$end target_clk_path] arrival] * 1e12}]
        break
      }
    }
  }
  # A register with no timed input, as the reset synchronizer's first
  # stage, gives its late arrival as the source latency of the longest path
  # that it launches.
  if {$found eq ""} {
    foreach end [find_timing_paths -from $pin -path_delay max -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set found [expr {[$end source_clk_latency] * 1e12}]
    }
  }
  if {$found eq ""} {
    error "no timed check clocked at $name at $corner"
  }
  dict set ::arrival_of $name,$corner $found
  return $found
}

# ----------------------------------------------------------------------------
# Hold buffers and chains
# ----------------------------------------------------------------------------
set hold_cells [get_cells hold*]
set stream [open $engine_netlist]
set netlist_holds [regexp -all -line {^\s*\S+\s+hold\S*\s*\(} [read $stream]]
close $stream
if {[llength $hold_cells] != $netlist_holds} {
  lappend faults "[llength $hold_cells] hold cells linked, $netlist_holds instances named hold* in $engine_netlist"
}
if {[llength $hold_cells] == 0} {
  lappend faults "no hold buffer found"
}
stop_on_faults

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
      return $other
    }
  }
  return ""
}

# A chain is named by its first hold buffer.
set chain_of [dict create]
proc chain_head {name} {
  if {[dict exists $::chain_of $name]} {
    return [dict get $::chain_of $name]
  }
  set head $name
  set driver [driver_of [get_pins $name/A]]
  if {$driver ne ""} {
    set driver_cell [get_full_name [$driver instance]]
    if {[string match hold* $driver_cell]} {
      set head [chain_head $driver_cell]
    }
  }
  dict set ::chain_of $name $head
  return $head
}

# ----------------------------------------------------------------------------
# Launch and capture of each buffer
# ----------------------------------------------------------------------------
proc level_of {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::tiles && [string first / $name] > 0} {
    return tile
  }
  return top
}

proc is_port {name} {
  return [expr {[string first / $name] < 0 && [get_ports -quiet $name] ne ""}]
}

proc master_of {pin} {
  return [get_property [$pin instance] ref_name]
}

# Endpoint prefix: the module path with indices starred, or the port's bus.
proc prefix_of {name} {
  if {[is_port $name]} {
    regsub {\[\d+\]$} $name {} bus
    return "port $bus"
  }
  set cell [file dirname $name]
  set role [file tail $name]
  regsub -all {\[\d+\]} $cell {[*]} cell
  regsub -all {(u_[a-z_]+)\d+} $cell {\1*} cell
  if {[regexp {^(.*)\.[^.]*$} $cell -> module]} {
    set cell $module
  }
  regsub {\[\d+\]$} $role {} role
  return "$cell $role"
}

set stream_pattern   {^u_(edge|result)_(port|north)\d+\.}
set crossbar_pattern {^u_xbar\.}
set records {}
set checked 0
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set head [chain_head $name]
  set area [get_property [lindex [get_lib_cells */[get_property $cell ref_name]] 0] area]

  set worst ""
  foreach end [find_timing_paths -through [get_pins $name/A] -path_delay min -scenes fast -group_path_count 1] {
    if {![$end is_unconstrained] && ($worst eq "" || [$end slack] < [$worst slack])} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    lappend faults "$name ends no timed hold path at FF"
    continue
  }
  set path        [$worst path]
  set launch_pin  [[$path start_path] pin]
  set capture_pin [$worst pin]
  set launch      [get_full_name $launch_pin]
  set capture     [get_full_name $capture_pin]

  # Launch clock pin: the pin ahead of the start point on the full path.
  # Ports count from the reference pin of their budget.
  if {[is_port $launch]} {
    set launch_clock [dict get $reference_pins [get_name [$worst source_clk]]]
    set launch_kind  port
  } else {
    set pins  [$path pins]
    set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $launch]
    set launch_clock [lindex $pins [expr {$index + 1}]]
    if {$index < 0 || $launch_clock eq "" || [$launch_clock instance] ne [$launch_pin instance]} {
      lappend faults "$name: no clock pin found for the launch at $launch"
      continue
    }
    set launch_kind [expr {[master_of $launch_pin] in $sram_masters ? "sram" : "register"}]
  }
  if {[is_port $capture]} {
    set capture_clock [dict get $reference_pins [get_name [$worst target_clk]]]
    set capture_kind  port
  } else {
    set capture_clock [[$worst target_clk_path] pin]
    set capture_kind  [expr {[master_of $capture_pin] in $sram_masters ? "sram" : "register"}]
    set timer_ff [expr {[[$worst target_clk_path] arrival] * 1e12}]
    if {[catch {arrival $capture_clock FF} derived] || abs($timer_ff - $derived) > 0.05} {
      lappend faults "$name: FF arrival at [get_full_name $capture_clock] is $timer_ff ps on its path, $derived read"
    }
    incr checked
  }
  set launch_level  [level_of $launch]
  set capture_level [level_of $capture]
  set capture_role  [file tail $capture]
  regsub {\[\d+\]$} $capture_role {} capture_role

  # Groups
  if {$capture_kind eq "register" && $capture_role eq "SI"} {
    set group [expr {[string match scan_in* $launch] ? "scan input to SI" : "scan segment to SI"}]
  } elseif {$capture_kind eq "sram"} {
    set group [expr {$launch_level eq "tile" ? "SRAM inputs from a tile" : "SRAM inputs from the top"}]
  } elseif {$launch_level eq "tile" && $capture_level eq "top" && [regexp $crossbar_pattern $capture]} {
    set group "tile output to crossbar"
  } elseif {$launch_level eq "top" && $capture_level eq "top"
            && [regexp $crossbar_pattern $launch] && [regexp $crossbar_pattern $capture]} {
    set group "crossbar queue to queue"
  } elseif {$launch_kind eq "port" && $capture_level eq "top" && [regexp $stream_pattern $capture]} {
    set group "stream input port to register"
  } elseif {$launch_level eq "top" && [regexp $stream_pattern $launch]
            && (($capture_level eq "top" && [regexp $stream_pattern $capture]) || $capture_kind eq "port")} {
    set group "stream register to register or port"
  } elseif {$launch_kind in {port register sram}} {
    set group "other: [prefix_of $capture]"
  } else {
    lappend faults "$name: launch $launch of unknown kind"
    continue
  }

  set figures [list $name $group $head [get_property $cell ref_name] $area [expr {[$worst slack] * 1e12}] $launch $capture]
  if {[catch {
    foreach corner {FF SS} {
      lappend figures [arrival $launch_clock $corner] [arrival $capture_clock $corner]
    }
  } message]} {
    lappend faults "$name: $message"
    continue
  }
  lappend records $figures
}
if {$checked == 0} {
  lappend faults "no capture arrival checked against the timer"
}

set counted [llength $records]
if {$counted != [llength $hold_cells]} {
  lappend faults "$counted of [llength $hold_cells] hold buffers classed"
}
stop_on_faults

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc span {values} {
  return [format "%6.1f %6.1f %6.1f" [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set groups [dict create]
foreach record $records {
  lassign $record name group head master area slack launch capture launch_ff capture_ff launch_ss capture_ss
  dict lappend groups $group $record
}
set order {}
foreach group [dict keys $groups] {
  lappend order [list [llength [dict get $groups $group]] $group]
}
set order [lmap entry [lsort -integer -decreasing -index 0 [lsort -index 1 $order]] {lindex $entry 1}]

set lines {}
lappend lines [format "%-62s %5s %5s %7s %7s  %-20s %-20s %6s  %-20s %-20s %6s" group buffers chains area_um2 \
                 worst_ps "launch FF mean min max" "capture FF mean min max" "dFF" \
                 "launch SS mean min max" "capture SS mean min max" "dSS"]
set total_count 0
set total_area  0.0
set other_count 0
foreach group $order {
  set members [dict get $groups $group]
  set heads   [lsort -unique [lmap record $members {lindex $record 2}]]
  set area    [tcl::mathop::+ {*}[lmap record $members {lindex $record 4}]]
  set worst   [tcl::mathfunc::min {*}[lmap record $members {lindex $record 5}]]
  foreach {column index} {launch_ff 8 capture_ff 9 launch_ss 10 capture_ss 11} {
    set $column [lmap record $members {lindex $record $index}]
  }
  set gap_ff [mean [lmap record $members {expr {[lindex $record 9] - [lindex $record 8]}}]]
  set gap_ss [mean [lmap record $members {expr {[lindex $record 11] - [lindex $record 10]}}]]
  lappend lines [format "%-62s %5d %5d %7.2f %7.1f  %-20s %-20s %6.1f  %-20s %-20s %6.1f" $group [llength $members] \
                   [llength $heads] $area $worst [span $launch_ff] [span $capture_ff] $gap_ff \
                   [span $launch_ss] [span $capture_ss] $gap_ss]
  incr total_count [llength $members]
  set total_area [expr {$total_area + $area}]
  if {[string match other:* $group]} {
    incr other_count [llength $members]
  }
}
lappend lines [format "%-62s %5d %5d %7.2f %7.1f" total $total_count [llength [lsort -unique [dict values $chain_of]]] \
                 $total_area [tcl::mathfunc::min {*}[lmap record $records {lindex $record 5}]]]
if {$total_count != $netlist_holds} {
  lappend faults "groups hold $total_count buffers, the netlist $netlist_holds"
}
stop_on_faults

# ----------------------------------------------------------------------------
# Clock arrival at the top's clk registers
# ----------------------------------------------------------------------------
# Each register's branch is named by the clock gates between it and the clk
# port. SRAM clock pins form their own row behind their wrapper gates.
set gates_of [dict create]
proc gate_levels {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "[get_full_name $pin] has no clock net"
  }
  set net_name [get_full_name $net]
  if {[dict exists $::gates_of $net_name]} {
    return [dict get $::gates_of $net_name]
  }
  set driver [driver_of $pin]
  if {$driver eq ""} {
    if {[get_ports -quiet -of_objects $net] eq ""} {
      error "clock net $net_name has no driver"
    }
    set levels 0
  } else {
    set inst   [get_full_name [$driver instance]]
    set master [master_of $driver]
    if {[string match ICG* $master]} {
      set levels [expr {[gate_levels [get_pins $inst/CLK]] + 1}]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set levels [gate_levels [get_pins $inst/A]]
    } else {
      error "clock net $net_name is driven by $inst ($master)"
    }
  }
  dict set ::gates_of $net_name $levels
  return $levels
}

proc slot_of {name} {
  if {[regexp {^u_xbar\.g_(?:source|destination)\[(\d)\]\.} $name -> tile]
      || [regexp {^u_mem(\d)\.} $name -> tile]
      || [regexp {^u_(?:edge|result)_north(\d)\.} $name -> tile]} {
    return "slot $tile"
  }
  if {[regexp {^u_xbar\.g_band\[(\d)\]\.g_source\[(\d)\]\.} $name -> band source]} {
    return "slot [expr {4 * $band + $source % 4}]"
  }
  if {[regexp {^u_(?:edge|result)_port(\d)\.} $name -> lane]} {
    return "slot [expr {$lane % 4}]"
  }
  if {[regexp {^band_|^tile_release_q|^edge_open_q} $name]} {
    return "channel"
  }
  return "west and other"
}

set branch_arrivals [dict create]
set slot_arrivals   [dict create]
set tile_arrivals   [dict create]
set untimed         {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set master [master_of $pin]
  if {[catch {list [arrival $pin SS] [arrival $pin FF]} values]} {
    lappend untimed $name
    continue
  }
  if {[level_of $name] eq "tile"} {
    dict lappend tile_arrivals [lindex [split $name /] 0] $values
    continue
  }
  if {[catch {gate_levels $pin} levels]} {
    lappend faults "$name: $levels"
    continue
  }
  if {$master in $sram_masters} {
    set kind "SRAM clock pins (gated)"
  } elseif {$levels == 0} {
    set kind "free leaf"
  } elseif {$levels == 1} {
    set kind "behind one clock gate"
  } else {
    set kind "behind $levels gate levels"
  }
  dict lappend branch_arrivals $kind $values
  if {$master ni $sram_masters} {
    dict lappend slot_arrivals [slot_of $name] [concat $values $levels]
  }
}
stop_on_faults

proc arrival_line {label entries} {
  set ss [lmap entry $entries {lindex $entry 0}]
  set ff [lmap entry $entries {lindex $entry 1}]
  set ss_low [tcl::mathfunc::min {*}$ss]
  set ss_high [tcl::mathfunc::max {*}$ss]
  set ff_low [tcl::mathfunc::min {*}$ff]
  set ff_high [tcl::mathfunc::max {*}$ff]
  return [format "%-26s %6d  %6.1f %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f %6.1f" $label [llength $entries] \
            [mean $ss] $ss_low $ss_high [expr {$ss_high - $ss_low}] [mean $ff] $ff_low $ff_high [expr {$ff_high - $ff_low}]]
}
set arrival_header [format "%-26s %6s  %6s %6s %6s %6s   %6s %6s %6s %6s" "" count SS_mean min max spread \
                      FF_mean min max spread]

set branch_lines [list $arrival_header]
set all_top {}
foreach kind [lsort [dict keys $branch_arrivals]] {
  lappend branch_lines [arrival_line $kind [dict get $branch_arrivals $kind]]
  if {![string match SRAM* $kind]} {
    lappend all_top {*}[dict get $branch_arrivals $kind]
  }
}
lappend branch_lines [arrival_line "all clk registers" $all_top]

set slot_lines [list "$arrival_header   free_SS gated_SS"]
foreach slot [lsort [dict keys $slot_arrivals]] {
  set entries [dict get $slot_arrivals $slot]
  set free  [lmap entry $entries {expr {[lindex $entry 2] == 0 ? [lindex $entry 0] : [continue]}}]
  set gated [lmap entry $entries {expr {[lindex $entry 2] > 0 ? [lindex $entry 0] : [continue]}}]
  lappend slot_lines [format "%s   %7s %8s" [arrival_line $slot $entries] \
                        [expr {[llength $free] ? [format %.1f [mean $free]] : "-"}] \
                        [expr {[llength $gated] ? [format %.1f [mean $gated]] : "-"}]]
}

# ----------------------------------------------------------------------------
# Tiles: clock pin and insertion delay
# ----------------------------------------------------------------------------
# The model's insertion is the late clock tree path of the tile's Liberty
# view at the corner, read at the slew on the tile's clock root.
proc liberty_insertion {file slew} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk")} $text]
  set found [expr {$start >= 0 && [regexp -start $start \
    {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]}]
  if {$found} {
    set found [regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"\)} $text -> index]
  }
  if {!$found} {
    error "no max_clock_tree_path on pin clk in $file"
  }
  set slews  [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr {$i - 1}]]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

set tile_lines [list [format "%-8s %8s %8s %7s %7s %9s %9s %9s %9s %9s %9s" tile pin_SS pin_FF slew_SS slew_FF \
                        regs_SS regs_FF model_SS flat_SS model_FF flat_FF]]
foreach tile $tiles {
  set pin  [get_pins $tile/clk]
  set root ""
  foreach load [get_pins -of_objects [get_nets $tile/clk]] {
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
      set root $load
    }
  }
  if {$root eq ""} {
    lappend faults "$tile: no clock root inside the tile"
    continue
  }
  set vertex [lindex [$root vertices] 0]
  set entries [dict get $tile_arrivals $tile]
  set root_name [get_full_name $root]
  set pin_arrival [dict create]
  foreach {corner scene} {SS slow FF fast} {
    set text ""
    with_output_to_variable text {
      report_checks -to [get_pins $tile/*/SI] -path_delay min -scenes $scene -group_path_count 1 \
        -format full_clock_expanded -fields {input_pin} -digits 3
    }
    foreach line [split $text \n] {
      if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> time point] && $point eq $root_name} {
        dict set pin_arrival $corner $time
      }
    }
    if {![dict exists $pin_arrival $corner]} {
      lappend faults "$tile: no arrival at $root_name on a $corner path"
      dict set pin_arrival $corner 0.0
    }
  }
  set line [format "%-8s %8.1f %8.1f" $tile [dict get $pin_arrival SS] [dict get $pin_arrival FF]]
  set slews {}
  foreach {corner scene} {SS slow FF fast} {
    lappend slews [$vertex slew_scenes_string rise [list [sta::find_scene $scene]] max 0 3]
  }
  append line [format " %7.1f %7.1f" {*}$slews]
  append line [format " %9.1f %9.1f" [mean [lmap entry $entries {lindex $entry 0}]] [mean [lmap entry $entries {lindex $entry 1}]]]
  foreach corner {SS FF} slew $slews column {0 1} {
    if {[catch {liberty_insertion $tile_lib($corner) $slew} model]} {
      lappend faults $model
      set model 0.0
    }
    set flat [expr {[mean [lmap entry $entries {lindex $entry $column}]] - [dict get $pin_arrival $corner]}]
    append line [format " %9.1f %9.1f" $model $flat]
  }
  lappend tile_lines $line
}
stop_on_faults

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set stream [open $report.cells w]
puts $stream [join {cell group chain_head master area_um2 slack_ff_ps launch capture launch_ff_ps capture_ff_ps
                    launch_ss_ps capture_ss_ps} \t]
foreach record $records {
  puts $stream [join [lmap value $record {expr {[string is double -strict $value] ? [format %.2f $value] : $value}}] \t]
}
close $stream

set stream [open $report w]
puts $stream "hold_groups: $total_count hold buffers in [dict size $groups] groups, $other_count in others,\
  worst hold at FF [format %.1f $hold_ff_ps] ps ([expr {[clock seconds] - $started}] s)"
puts $stream ""
puts $stream "inputs: $engine_netlist, $engine_spef, $tile_netlist, $tile_spef, $sdc_file"
puts $stream "tile views: $tile_lib(SS), $tile_lib(FF)"
puts $stream "mode func with scan_en free, propagated clocks, extracted wires, 5% OCV, corners SS and FF in one session"
puts $stream "each buffer is classed by the worst FF hold path through its input; arrivals are late clock arrivals in ps"
puts $stream "with derates, at the launch and capture clock pins (ports at the reference pin of their budget)"
puts $stream "power per group: no per-instance power list read; counts and area only"
puts $stream ""
puts $stream "1. Hold buffers by group"
puts $stream ""
puts $stream [join $lines \n]
puts $stream ""
puts $stream "2. Clock arrival at the top's clk registers by branch (late, ps)"
puts $stream ""
puts $stream [join $branch_lines \n]
puts $stream ""
puts $stream "3. Clock arrival at the top's clk registers by band slot (late, ps; free and gated means at SS)"
puts $stream ""
puts $stream [join $slot_lines \n]
puts $stream ""
puts $stream "registers left out, no timed hold check at their clock pin: [llength $untimed]\
  [expr {[llength $untimed] ? "([join [lrange $untimed 0 9] {, }])" : ""}]"
puts $stream ""
puts $stream "4. Tile clock roots and insertion delay (late, ps, at the first cell input inside the tile; model from the tile's Liberty view, flat from its registers)"
puts $stream ""
puts $stream [join $tile_lines \n]
close $stream
puts "hold_groups: PASS, $total_count hold buffers in [dict size $groups] groups, report $report"
