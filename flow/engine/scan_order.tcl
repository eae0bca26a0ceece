# ----------------------------------------------------------------------------
# scan_order.tcl : engine scan chains re-stitched by clock leaf
# ----------------------------------------------------------------------------
# Sourced by cts.tcl once the tree stands. The chain files of the placement
# give each clock domain's flip-flops and chain numbers, and the segment
# file the top's flip-flops behind each tile chain. The ports, lengths,
# domains and segment members stay; only the order changes. The new order
# goes to files of this stage's own (cts_*), so that a second run on the
# same placement starts from the placement's order, not from its own.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc member_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Buffers and inverters that repair put between a flip-flop and the next
# scan input are passed over when the chain is traced.
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Flip-flops of each domain
# ----------------------------------------------------------------------------
# Spare flip-flops stay tied and off the chains.
set scan_insts [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set scan_insts [member_name $inst] $inst
  }
}

set domains {}
set listed 0
foreach clock {clk pclk} {
  set chain_file $out_dir/scan_chains_$clock.txt
  set stream [open $chain_file]
  set numbers {}
  set flops {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^chain (\d+) length} $line -> number]} {
      lappend numbers $number
    } elseif {[regexp {^\d+ \d+ (\S+)$} $line -> name]} {
      if {![dict exists $scan_insts $name]} {
        error "scan_order.tcl: $name of $chain_file is no scan flip-flop of the layout"
      }
      lappend flops [dict get $scan_insts $name]
    }
  }
  close $stream
  incr listed [llength $flops]
  lappend domains [list $clock $numbers $flops]
}

set segments {}
set segment_file $out_dir/scan_segments.txt
set stream [open $segment_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^segment (\d+) length \d+ in (\S+)/(\S+) out } $line -> number tile_name pin_name]} {
    set tile_inst [$block findInst $tile_name]
    if {$tile_inst eq "NULL" || [$tile_inst findITerm $pin_name] eq "NULL"} {
      error "scan_order.tcl: no pin $tile_name/$pin_name for segment $number"
    }
    lappend segments [list $number [$tile_inst findITerm $pin_name] {}]
  } elseif {[regexp {^(\d+) \d+ (\S+)$} $line -> number name]} {
    if {![dict exists $scan_insts $name]} {
      error "scan_order.tcl: $name of $segment_file is no scan flip-flop of the layout"
    }
    set last [lindex $segments end]
    if {[lindex $last 0] != $number} {
      error "scan_order.tcl: $name of $segment_file stands under another segment"
    }
    lset segments end 2 [concat [lindex $last 2] [list [dict get $scan_insts $name]]]
    incr listed
  }
}
close $stream
if {$listed != [dict size $scan_insts]} {
  error "scan_order.tcl: the chain and segment files list $listed flip-flops, the layout holds [dict size $scan_insts]"
}

# ----------------------------------------------------------------------------
# Chain ends at the ports
# ----------------------------------------------------------------------------
# A chain's first scan input hangs on the net behind the input port's
# buffers. Its last output feeds the pin found by walking back from the
# output port through buffers whose nets carry nothing else; repair may have
# hung functional loads on the first net that does.
proc chain_head {block port} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    error "scan_order.tcl: no port $port"
  }
  set net [$term getNet]
  while {[load_count $net] == 1} {
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$load eq "" || ![is_repeater [$load getInst]]} {
      break
    }
    foreach iterm [[$load getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

proc chain_tail {block port} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    error "scan_order.tcl: no port $port"
  }
  set driver [[$term getNet] getFirstOutput]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    error "scan_order.tcl: $port has no output buffer"
  }
  set tail [[$driver getInst] findITerm A]
  while {[load_count [$tail getNet]] == 1} {
    set driver [[$tail getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set tail [[$driver getInst] findITerm A]
  }
  return $tail
}

# The flip-flop (or port) whose data reaches a scan input, through repeaters
proc scan_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# ----------------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------------
# Each domain's flip-flops are taken by height, leaf after leaf, and cut
# into chains of equal share, south first; a segment keeps its members.
# Within its band a chain visits its leaves in lanes about one leaf cluster
# tall, east on even lanes and west on odd ones, and runs through each
# leaf's flip-flops nearest first. An even lane count starts and ends it on
# the west side, toward its ports and the tiles' scan pins, and it climbs or
# descends as its end lies above or below its start.
set leaf_of  [dict create]
set place_of [dict create]
foreach inst [dict values $scan_insts] {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_order.tcl: [$inst getName] has no clock"
  }
  dict set leaf_of $inst [$net getName]
  dict set place_of $inst [instance_center $inst]
}

# Leaf changes and wire of the chains as they stand
set old_hops 0
set new_hops 0
set old_wire 0.0
set new_wire 0.0
foreach inst [dict values $scan_insts] {
  lassign [dict get $place_of $inst] x y
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq "NULL"} {
    continue
  }
  set before [$source getInst]
  if {[dict exists $leaf_of $before]} {
    if {[dict get $leaf_of $before] ne [dict get $leaf_of $inst]} {
      incr old_hops
    }
    lassign [dict get $place_of $before] source_x source_y
    set old_wire [expr {$old_wire + abs($x - $source_x) + abs($y - $source_y)}]
  }
}

proc order_band {band at_x at_y climbing} {
  set count [llength $band]
  set parts [dict create]
  foreach inst $band {
    dict lappend parts [dict get $::leaf_of $inst] $inst
  }
  set pieces {}
  set low  1e12
  set high -1e12
  dict for {leaf members} $parts {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [dict get $::place_of $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set center_x [expr {double($sum_x) / [llength $members]}]
    set center_y [expr {double($sum_y) / [llength $members]}]
    set low  [expr {min($low, $center_y)}]
    set high [expr {max($high, $center_y)}]
    lappend pieces [list $center_x $center_y $members]
  }
  set band_height [expr {($high - $low) / $::dbu}]
  set lanes [expr {max(2, 2 * int(round($band_height / $::engine_scan_order_lane / 2.0)))}]

  set pieces [lsort -real -index 1 $pieces]
  if {!$climbing} {
    set pieces [lreverse $pieces]
  }
  set lane_of {}
  set done 0
  foreach piece $pieces {
    lappend lane_of [expr {min($lanes - 1, $done * $lanes / $count)}]
    incr done [llength [lindex $piece 2]]
  }

  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set row {}
    foreach piece $pieces lane_index $lane_of {
      if {$lane_index == $lane} {
        lappend row $piece
      }
    }
    set row [lsort -real -index 0 $row]
    if {$lane % 2} {
      set row [lreverse $row]
    }
    foreach piece $row {
      set left [lindex $piece 2]
      while {[llength $left]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach inst $left {
          lassign [dict get $::place_of $inst] x y
          set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $inst
        lassign [dict get $::place_of $inst] at_x at_y
      }
    }
  }

  # A chain that would end on a barred instance ends on the nearest one
  # before it that is not barred.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set barred 0
    foreach pattern $::engine_scan_not_last {
      if {[string match $pattern [member_name [lindex $order $index]]]} {
        set barred 1
      }
    }
    if {!$barred} {
      break
    }
  }
  if {$index < 0} {
    error "scan_order.tcl: every flip-flop of a band is barred from its end"
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# The net behind a tile's scan output and the repeaters on it, which the
# segment's first flip-flop takes
proc segment_head {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [load_count $net] == 1} {
    set load ""
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        set load $other
      }
    }
    if {$load eq "" || ![is_repeater [$load getInst]]} {
      break
    }
    foreach other [[$load getInst] getITerms] {
      if {[$other isOutputSignal]} {
        set net [$other getNet]
      }
    }
  }
  return $net
}

# ----------------------------------------------------------------------------
# Segments from whole leaves
# ----------------------------------------------------------------------------
# The placement's segments fix how many flip-flops each tile's segments
# take, and from which slot. Once the leaves stand, each tile's segments are
# formed again from whole leaves that its segments touch, nearest the
# tile's scan pins first, and cut west to east in the order of the tile's
# chains, so that few leaves are shared between chains. What a tile's
# segments leave goes back to the top's own clk chains.
set by_tile [dict create]
foreach segment $segments {
  lassign $segment number tile_pin members
  dict lappend by_tile [[$tile_pin getInst] getName] $segment
}
set claimed [dict create]
set reformed {}
set returned {}
dict for {tile_name tile_segments} $by_tile {
  set wanted 0
  set pin_x 0.0
  set pin_y 0.0
  set touched [dict create]
  foreach segment $tile_segments {
    lassign $segment number tile_pin members
    incr wanted [llength $members]
    set box [$tile_pin getBBox]
    set pin_x [expr {$pin_x + [$box xCenter] / double([llength $tile_segments])}]
    set pin_y [expr {$pin_y + [$box yCenter] / double([llength $tile_segments])}]
    foreach inst $members {
      dict set touched [dict get $leaf_of $inst] 1
      lappend returned $inst
    }
  }

  # Candidate leaves by distance of their center from the tile's pins
  set leaf_members [dict create]
  foreach inst [concat [lindex [lsearch -inline -index 0 $domains clk] 2] $returned] {
    set leaf [dict get $leaf_of $inst]
    if {[dict exists $touched $leaf] && ![dict exists $claimed $inst]} {
      dict set leaf_members $leaf $inst 1
    }
  }
  set candidates {}
  dict for {leaf members} $leaf_members {
    set members [dict keys $members]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [dict get $place_of $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set center_x [expr {double($sum_x) / [llength $members]}]
    set center_y [expr {double($sum_y) / [llength $members]}]
    lappend candidates [list $center_x [expr {abs($center_x - $pin_x) + abs($center_y - $pin_y)}] $members]
  }

  # Whole leaves until the count is reached; the last one is cut, nearest
  # flip-flops first.
  set chosen {}
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate center_x distance members
    set room [expr {$wanted - [llength $chosen]}]
    if {$room <= 0} {
      break
    }
    if {[llength $members] > $room} {
      set nearest {}
      foreach inst $members {
        lassign [dict get $place_of $inst] x y
        lappend nearest [list $inst [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      }
      set members [lmap entry [lrange [lsort -real -index 1 $nearest] 0 [expr {$room - 1}]] {lindex $entry 0}]
    }
    foreach inst $members {
      lappend chosen [list $inst $center_x]
      dict set claimed $inst 1
    }
  }
  if {[llength $chosen] != $wanted} {
    error "scan_order.tcl: the leaves of $tile_name's segments hold [llength $chosen] flip-flops, its segments need $wanted"
  }

  # West to east in the order of the tile's chains, leaf by leaf
  set chosen [lmap entry [lsort -real -index 1 $chosen] {lindex $entry 0}]
  set start 0
  foreach segment [lsort -integer -index 0 $tile_segments] {
    lassign $segment number tile_pin members
    set count [llength $members]
    lappend reformed [list $number $tile_pin [lrange $chosen $start [expr {$start + $count - 1}]]]
    incr start $count
  }
}
set segments [lsort -integer -index 0 $reformed]

# The top's own clk chains take every clk flip-flop that no segment holds.
set index [lsearch -index 0 $domains clk]
lassign [lindex $domains $index] clock numbers flops
set pool {}
foreach inst [concat $flops $returned] {
  if {![dict exists $claimed $inst]} {
    lappend pool $inst
  }
}
lset domains $index [list $clock $numbers $pool]

set stitches {}
foreach domain $domains {
  lassign $domain clock numbers flops
  set leaves [dict create]
  foreach inst $flops {
    dict set leaves [dict get $leaf_of $inst] 1
  }

  # Leaves by the height of their center, each leaf's flip-flops by height
  set by_leaf [dict create]
  foreach inst $flops {
    dict lappend by_leaf [dict get $leaf_of $inst] $inst
  }
  set centers {}
  dict for {leaf members} $by_leaf {
    set sum_y 0
    foreach inst $members {
      incr sum_y [lindex [dict get $place_of $inst] 1]
    }
    lappend centers [list [expr {double($sum_y) / [llength $members]}] $members]
  }
  set by_height {}
  foreach entry [lsort -real -index 0 $centers] {
    set members {}
    foreach inst [lindex $entry 1] {
      lappend members [list $inst {*}[dict get $place_of $inst]]
    }
    foreach member [lsort -integer -index 2 $members] {
      lappend by_height [lindex $member 0]
    }
  }

  set total  [llength $flops]
  set chains [llength $numbers]
  set start  0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set number [lindex $numbers $chain]
    set count  [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set band   [lrange $by_height $start [expr {$start + $count - 1}]]
    incr start $count
    lappend lengths $count

    set head [chain_head $block "scan_in\[$number\]"]
    set tail [chain_tail $block "scan_out\[$number\]"]
    set in_box  [[$block findBTerm "scan_in\[$number\]"] getBBox]
    set out_box [[$block findBTerm "scan_out\[$number\]"] getBBox]
    set climbing [expr {[$out_box yMin] >= [$in_box yMin]}]
    set order [order_band $band [$in_box xMin] [$in_box yMin] $climbing]
    lappend stitches [list $clock $number $head $tail $order ""]
  }
  puts "scan_order: $clock, [dict size $leaves] leaves, chains [join $lengths /] from [lindex $numbers 0]"
}

set lengths {}
foreach segment $segments {
  lassign $segment number tile_pin members
  set head [segment_head $tile_pin]
  set tail [chain_tail $block "scan_out\[$number\]"]
  set pin_box [$tile_pin getBBox]
  set sum_y 0
  foreach inst $members {
    incr sum_y [lindex [dict get $place_of $inst] 1]
  }
  set climbing [expr {double($sum_y) / [llength $members] >= [$pin_box yMin]}]
  set order [order_band $members [$pin_box xMin] [$pin_box yMin] $climbing]
  set pin_name "[[$tile_pin getInst] getName]/[[$tile_pin getMTerm] getName]"
  lappend stitches [list segment $number $head $tail $order $pin_name]
  lappend lengths [llength $members]
}
puts "scan_order: [llength $segments] segments behind the tile chains, [join [lsort -unique $lengths] /] flip-flops"

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Every scan input leaves its net first. Repeaters that then drive nothing
# are removed, up their inputs, but never those of the input ports.
set emptied {}
set kept [dict create]
foreach stitch $stitches {
  lassign $stitch clock number head tail order
  dict set kept [$head getName] 1
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    set net [$scan_in getNet]
    if {$net ne "NULL"} {
      $scan_in disconnect
      lappend emptied [$net getName]
    }
  }
  lappend emptied [[$tail getNet] getName]
  $tail disconnect
}

set removed 0
while {[llength $emptied]} {
  set net [$block findNet [lindex $emptied end]]
  set emptied [lrange $emptied 0 end-1]
  if {$net eq "NULL" || [dict exists $kept [$net getName]] || [load_count $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    continue
  }
  set repeater [$driver getInst]
  set input [[$repeater findITerm A] getNet]
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend emptied [$input getName]
  }
}

# New order and chain files
set chain_streams [dict create]
foreach clock {clk pclk} {
  set stream [open $out_dir/cts_scan_chains_$clock.txt w]
  puts $stream "# chain position instance, as named in the netlist"
  puts $stream "# SI of each flip-flop takes QN of the one before, so a bit is inverted at every flip-flop it passes"
  dict set chain_streams $clock $stream
}
set stream [open $out_dir/cts_scan_segments.txt w]
puts $stream "# segment position instance, as named in the netlist"
puts $stream "# SI of each flip-flop takes QN of the one before; the tile's scan output feeds the first"
dict set chain_streams segment $stream
foreach stitch $stitches {
  lassign $stitch clock number head tail order tile_pin
  set stream [dict get $chain_streams $clock]
  if {$clock eq "segment"} {
    puts $stream "segment $number length [llength $order] in $tile_pin out scan_out\[$number\] inversions [llength $order]"
  } else {
    puts $stream "chain $number length [llength $order] in scan_in\[$number\] out scan_out\[$number\] inversions [llength $order]"
  }
  set previous $head
  set position 0
  set last_leaf ""
  set last_place ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${number}_$position"]
      [$inst findITerm QN] connect $previous
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set place [instance_center $inst]
    if {$last_leaf ne "" && $leaf ne $last_leaf} {
      incr new_hops
    }
    if {$last_place ne ""} {
      set new_wire [expr {$new_wire + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
    }
    set last_leaf $leaf
    set last_place $place
    puts $stream "$number $position [member_name $inst]"
    incr position
  }
  $tail connect $previous
}
dict for {clock stream} $chain_streams {
  close $stream
}

puts [format "scan_order: %d flip-flops, %d leaf changes (were %d), %.0f um between flip-flops (was %.0f), %d repeaters removed" \
        $listed $new_hops $old_hops [expr {$new_wire / $dbu}] [expr {$old_wire / $dbu}] $removed]
