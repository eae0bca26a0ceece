# ----------------------------------------------------------------------------
# scan_segments.tcl : top flip-flops stitched behind each tile chain
# ----------------------------------------------------------------------------
# Sourced by place.tcl after the first global placement, while the slot
# regions still stand. The caller names the clk scan flip-flops
# (segment_candidates), the tile's chain file (segment_tile_chains), the
# top's own clk chains (segment_top_chains) and the file to write
# (segment_file), and the lane height (segment_lane_height). It leaves the
# flip-flops that no segment took in segment_rest.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc segment_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Tile chain lengths
# ----------------------------------------------------------------------------
set tile_lengths {}
set stream [open $segment_tile_chains]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^chain (\d+) length (\d+) } $line -> number length]} {
    if {$number != [llength $tile_lengths]} {
      error "scan_segments.tcl: chain $number out of order in $segment_tile_chains"
    }
    lappend tile_lengths $length
  }
}
close $stream
set tile_chains [llength $tile_lengths]
if {$tile_chains == 0} {
  error "scan_segments.tcl: no chain in $segment_tile_chains"
}

# ----------------------------------------------------------------------------
# Tiles, their scan inputs and slots
# ----------------------------------------------------------------------------
# Each tile chain k of tile t reaches the engine as chain t * 4 + k. The RTL
# ties the tile's scan output to the port, and the segment goes between them,
# so that the tile's scan input stays on its port as the RTL has it.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gas_tile"} {
    if {![regexp {^u_tile(\d+)$} [$inst getName] -> tile]} {
      error "scan_segments.tcl: tile instance [$inst getName] has no number"
    }
    lappend tiles [list $tile $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]

set flops {}
foreach inst $segment_candidates {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan_segments.tcl: [$inst getName] is stitched already"
    }
    lappend flops $inst
  }
}
set total [expr {[llength $flops] + [llength $tiles] * [tcl::mathop::+ {*}$tile_lengths]}]
set chains [expr {[llength $tiles] * $tile_chains + $segment_top_chains}]
set mean_length [expr {$total / $chains}]

# ----------------------------------------------------------------------------
# Segment lengths
# ----------------------------------------------------------------------------
# Every tile chain is brought to the common length, and the top's own
# chains share what is left, so that the lengths differ by a few at most.
set taken [dict create]
set segments {}
foreach entry $tiles {
  lassign $entry tile tile_inst
  set slot_group [$block findGroup slot$tile]
  if {$slot_group eq "NULL"} {
    error "scan_segments.tcl: no slot region for tile $tile"
  }
  set slot_members [dict create]
  foreach inst [$slot_group getInsts] {
    dict set slot_members $inst 1
  }

  set pins {}
  set pin_x 0
  set pin_y 0
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set iterm [$tile_inst findITerm "scan_out\[$chain\]"]
    set number [expr {$tile * $tile_chains + $chain}]
    set port [$block findBTerm "scan_out\[$number\]"]
    if {$iterm eq "NULL" || $port eq "NULL" || [$iterm getNet] ne [$port getNet]} {
      error "scan_segments.tcl: tile $tile scan output $chain is not on port scan_out\[$number\]"
    }
    set box [$iterm getBBox]
    lappend pins [list $chain $number $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / $tile_chains}]
  set pin_y [expr {$pin_y / $tile_chains}]

  # The slot's flip-flops nearest the tile's scan outputs
  set chosen {}
  foreach inst $flops {
    if {[dict exists $slot_members $inst]} {
      lassign [segment_center $inst] x y
      lappend chosen [list $inst $x $y [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
  }
  set wanted 0
  foreach length $tile_lengths {
    incr wanted [expr {$mean_length - $length}]
  }
  if {[llength $chosen] < $wanted} {
    error "scan_segments.tcl: slot $tile holds [llength $chosen] clk scan flip-flops, its segments need $wanted"
  }
  set chosen [lrange [lsort -integer -index 3 $chosen] 0 [expr {$wanted - 1}]]

  # West to east in strips, one a segment. Each strip runs in lanes of the
  # scan lane height from the side facing the tile to the side away from it,
  # east on the first lane and west on the next, so that it starts beside the
  # tile's pins and an even lane count ends it toward the west ports.
  set chosen [lsort -integer -index 1 $chosen]
  set start 0
  foreach pin $pins {
    lassign $pin chain number iterm
    set count [expr {$mean_length - [lindex $tile_lengths $chain]}]
    set strip [lrange $chosen $start [expr {$start + $count - 1}]]
    incr start $count
    set by_height [lsort -integer -index 2 $strip]
    set low  [lindex [lindex $by_height 0] 2]
    set high [lindex [lindex $by_height end] 2]
    if {$pin_y > ($low + $high) / 2} {
      set by_height [lreverse $by_height]
    }
    set lanes [expr {max(2, 2 * int(round(double($high - $low) / $dbu / $segment_lane_height / 2.0)))}]
    set order {}
    set lane_start 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set lane_count [expr {$count / $lanes + ($lane < $count % $lanes ? 1 : 0)}]
      set members [lrange $by_height $lane_start [expr {$lane_start + $lane_count - 1}]]
      incr lane_start $lane_count
      if {$lane % 2 == 0} {
        set members [lsort -integer -index 1 $members]
      } else {
        set members [lsort -integer -decreasing -index 1 $members]
      }
      foreach member $members {
        lappend order [lindex $member 0]
      }
    }
    foreach inst $order {
      dict set taken $inst 1
    }
    lappend segments [list $number $tile_inst $iterm $order]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The tile's scan output leaves the port net for a net of its own, which
# feeds the segment's first flip-flop. The segment's last QN drives the port
# through a new buffer.
set stream [open $segment_file w]
puts $stream "# segment position instance, as named in the netlist"
puts $stream "# SI of each flip-flop takes QN of the one before; the tile's scan output feeds the first"
set wire_length 0
foreach segment $segments {
  lassign $segment number tile_inst iterm order
  set tile_pin "[$tile_inst getName]/[[$iterm getMTerm] getName]"
  set out_net [$iterm getNet]
  $iterm disconnect
  set previous [odb::dbNet_create $block "scan_segment${number}_head"]
  $iterm connect $previous
  set previous_place [lrange [segment_center [lindex $order 0]] 0 1]
  puts $stream "segment $number length [llength $order] in $tile_pin out scan_out\[$number\] inversions [llength $order]"
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    lassign [segment_center $inst] x y
    set wire_length [expr {$wire_length + abs($x - [lindex $previous_place 0]) + abs($y - [lindex $previous_place 1])}]
    set previous_place [list $x $y]
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_segment${number}_$position"]
      [$inst findITerm QN] connect $previous
    }
    puts $stream "$number $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer$number"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
}
close $stream

set segment_rest {}
foreach inst $flops {
  if {![dict exists $taken $inst]} {
    lappend segment_rest $inst
  }
}
puts [format "scan_segments: %d segments of %s flip-flops, mean chain %d, %d clk flip-flops left for %d top chains, %.0f um of segment wire" \
        [llength $segments] [join [lsort -unique [lmap segment $segments {llength [lindex $segment 3]}]] /] \
        $mean_length [llength $segment_rest] $segment_top_chains [expr {double($wire_length) / $dbu}]]
