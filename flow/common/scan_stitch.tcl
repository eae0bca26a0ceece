# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, balanced lengths
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# The caller may name the flip-flops of these chains (scan_flops, one clock
# domain), the first chain's port index (scan_first_chain) and instances that
# must not end a chain (scan_not_last); else every scan flip-flop is taken.
if {![info exists scan_first_chain]} {
  set scan_first_chain 0
}
if {![info exists scan_not_last]} {
  set scan_not_last {}
}
if {[info exists scan_flops]} {
  set candidates $scan_flops
} else {
  set candidates [$block getInsts]
}

# Spare flip-flops stay tied and off the chains.
set flops {}
foreach inst $candidates {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan_stitch.tcl: [$inst getName] is stitched already"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < $scan_chains} {
  error "scan_stitch.tcl: $total scan flip-flops for $scan_chains chains"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Chain k takes the k-th of equal shares of the flip-flops by height, south
# first, so that lengths differ by one at most. Inside its band a chain runs
# in lanes of equal share, east on even lanes and west on odd ones; an even
# lane count starts and ends it on the west edge, beside its pins.
set by_height [lsort -integer -index 2 $flops]
set core_height [expr {double([[$block getCoreArea] dy]) / $dbu}]
set lanes [expr {max(2, 2 * int(round($core_height / $scan_chains / $scan_lane_height / 2.0)))}]

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  set band  [lrange $by_height $start [expr {$start + $count - 1}]]
  incr start $count

  set order {}
  set lane_start 0
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_count [expr {$count / $lanes + ($lane < $count % $lanes ? 1 : 0)}]
    set members [lrange $band $lane_start [expr {$lane_start + $lane_count - 1}]]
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

  # A chain that would end on a barred instance ends on the nearest one
  # before it that is not barred.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    set barred 0
    foreach pattern $scan_not_last {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch.tcl: every flip-flop of chain [expr {$scan_first_chain + $chain}] is barred from its end"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has QN only, so each flip-flop shifts in the complement of the one
# before it. The chain file records the order and the inversions.
set chain_file [open $scan_chain_file w]
puts $chain_file "# chain position instance, as named in the netlist"
puts $chain_file "# SI of each flip-flop takes QN of the one before, so a bit is inverted at every flip-flop it passes"
set chain $scan_first_chain
set wire_length 0
foreach order $chains {
  set in_term  [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_stitch.tcl: ports of chain $chain are missing"
  }
  set previous [$in_term getNet]
  set previous_place [list [[$in_term getBBox] xMin] [[$in_term getBBox] yMin]]
  puts $chain_file "chain $chain length [llength $order] in [$in_term getName] out [$out_term getName] inversions [llength $order]"
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set box [$inst getBBox]
    set wire_length [expr {$wire_length + abs([$box xMin] - [lindex $previous_place 0]) + abs([$box yMin] - [lindex $previous_place 1])}]
    set previous_place [list [$box xMin] [$box yMin]]
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
      [$inst findITerm QN] connect $previous
    }
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # The port keeps the buffer that synthesis put on it; only its input moves
  # from the constant to the end of the chain.
  set out_net [$out_term getNet]
  set driver "NULL"
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input  [$buffer findITerm A]
    set old    [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne "NULL"} {
      set old [$driver getNet]
      $driver disconnect
    } else {
      set old "NULL"
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }

  # A tie cell left with no load goes.
  if {$old ne "NULL" && $old ne $previous} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set cell [$iterm getInst]
        if {[string match TIE* [[$cell getMaster] getName]]} {
          odb::dbInst_destroy $cell
        }
      }
      odb::dbNet_destroy $old
    }
  }
  incr chain
}
close $chain_file
global_connect

puts [format "scan_stitch: %d flip-flops in %d chains from %d of %s, %d lanes a chain, %.0f um of chain wire" \
        $total $scan_chains $scan_first_chain [join [lmap order $chains {llength $order}] /] $lanes \
        [expr {double($wire_length) / $dbu}]]
