# ----------------------------------------------------------------------------
# path_dump.tcl : worst setup paths, one line each, for grouping
# ----------------------------------------------------------------------------
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# One line for each of the worst endpoints across every path group, with its
# slack and each point of the path: pin, cell master, direction and arrival
# (ps).
proc dump_worst_paths {file_name count} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "path_dump.tcl: no timed setup path"
  }
  set stream [open $file_name w]
  puts $stream [join {rank slack_ps path_group startpoint endpoint required_ps points} "\t"]
  set rank 0
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    incr rank
    set points {}
    foreach point [$end points] {
      set pin [$point pin]
      if {[get_property $pin is_port]} {
        set master port
      } else {
        set master [get_property [get_property $pin instance] ref_name]
      }
      lappend points [join [list [get_full_name $pin] $master [get_property $pin direction] \
                              [picoseconds [$point arrival]]] "|"]
    }
    puts $stream [join [list $rank [picoseconds [$end slack]] [$end path_group_name] \
                          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
                          [picoseconds [$end data_required_time]] [join $points " "]] "\t"]
  }
  close $stream
  puts [format "path_dump: %d endpoints to %s, worst %s ps" $rank $file_name [picoseconds [[lindex $ends 0] slack]]]
}

# The paths whose ranks SELECT_FILE lists, timed again through the same
# pins, for a session whose wires have been taken out. One line a path: rank
# and arrival at the endpoint (ps). A path that is no longer found fails the
# run.
proc retime_paths {paths_file select_file file_name} {
  set input [open $select_file]
  set selected [dict create]
  foreach rank [split [string trim [read $input]]] {
    dict set selected $rank 1
  }
  close $input

  set input  [open $paths_file]
  gets $input
  set output [open $file_name w]
  puts $output [join {rank arrival_ps} "\t"]
  set count 0
  while {[gets $input line] >= 0} {
    lassign [split $line "\t"] rank slack group start end required points
    if {![dict exists $selected $rank]} {
      continue
    }
    set through {}
    set last ""
    foreach point [split $points " "] {
      lassign [split $point "|"] name master direction
      set last $name
      if {$direction eq "output" && $master ne "port"} {
        lappend through -through [get_pins $name]
      } elseif {$master eq "port" && $direction eq "input"} {
        lappend through -from [get_ports $name]
      }
    }
    if {[llength [get_ports -quiet $last]] == 1} {
      set target [get_ports $last]
    } else {
      set target [get_pins $last]
    }
    set found [find_timing_paths -path_delay max {*}$through -to $target -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] != 1} {
      error "path_dump.tcl: path $rank to $end not found again"
    }
    puts $output [join [list $rank [picoseconds [[lindex $found 0] data_arrival_time]]] "\t"]
    incr count
  }
  close $input
  close $output
  if {$count != [dict size $selected]} {
    error "path_dump.tcl: $count of [dict size $selected] selected paths found in $paths_file"
  }
  puts "path_dump: $count paths timed again to $file_name"
}

# Wires of next to no resistance and capacitance for every later estimate
proc clear_wire_values {} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set_layer_rc -layer $layer -resistance 1e-9 -capacitance 1e-9
  }
  set_wire_rc -signal -resistance 1e-9 -capacitance 1e-9
  set_wire_rc -clock  -resistance 1e-9 -capacitance 1e-9
}

# ----------------------------------------------------------------------------
# Accumulate loop across the tile edge
# ----------------------------------------------------------------------------
# The worst path out through the tiles' sum bank row and enable pins, and the
# worst in from the sum banks' read data through the tiles' read data pins,
# for a flat session.
proc report_bank_crossings {file_name} {
  set stream [open $file_name w]
  puts $stream [join {part slack_ps startpoint endpoint} "\t"]
  foreach {part through} [list \
      address [list -through [get_pins {u_tile*/sum*_raddr* u_tile*/sum*_ren}]] \
      read    [list -through [get_pins {u_mem*.u_sum*.u_macro/rdata_out*}] -through [get_pins {u_tile*/sum*_rdata*}]]] {
    set found [find_timing_paths -path_delay max {*}$through]
    if {[llength $found] != 1} {
      error "path_dump.tcl: no $part path across the tile edge"
    }
    set end [lindex $found 0]
    puts $stream [join [list $part [picoseconds [$end slack]] [get_full_name [get_property $end startpoint]] \
                          [get_full_name [get_property $end endpoint]]] "\t"]
  }
  close $stream
}
