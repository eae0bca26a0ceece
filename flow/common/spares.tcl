# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups, placed and tied before the logic
# ----------------------------------------------------------------------------
# Sourced by a floorplan once its rows, blocks and taps stand, before the
# grid connects the supplies. The caller gives spare_groups (name and centre
# in um), spare_mix (kind, master, count), spare_row_width (um of a row that
# one group may take) and spare_block_margin (um kept clear of blocks).
# Instance names are spare_GROUP_KIND_N, and each group's tie cells drive
# spare_GROUP_lo and spare_GROUP_hi.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Asynchronous set and reset inputs are active low and sit on the high tie,
# every other input on the low one. The flip-flops' clock pins leave the
# tie for a leaf of the clock tree once it stands (spare_clocks.tcl).
set spare_high_pins {RESETN SETN}

# ----------------------------------------------------------------------------
# Occupied boxes
# ----------------------------------------------------------------------------
# Placed cells and blocks, the blocks with a margin, and hard placement
# blockages such as a keep-out.
set margin   [expr {round($spare_block_margin * $dbu)}]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend occupied [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  } else {
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free stretches of a row, as {x1 x2} pairs in database units
proc spare_free_spans {row} {
  global occupied
  set box [$row getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set taken {}
  foreach other $occupied {
    lassign $other ox1 oy1 ox2 oy2
    if {$oy2 > $y1 && $oy1 < $y2 && $ox2 > [$box xMin] && $ox1 < [$box xMax]} {
      lappend taken [list $ox1 $ox2]
    }
  }
  set spans {}
  set x [$box xMin]
  foreach stretch [lsort -integer -index 0 $taken] {
    lassign $stretch tx1 tx2
    if {$tx1 > $x} {
      lappend spans [list $x $tx1]
    }
    set x [expr {max($x, $tx2)}]
  }
  if {$x < [$box xMax]} {
    lappend spans [list $x [$box xMax]]
  }
  return $spans
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A group fills rows outward from its centre's row, each row from the free
# site nearest the centre, and takes at most spare_row_width of a row so
# that the group stays compact.
set rows [$block getRows]
set spare_count 0
set spare_area  0.0
set spare_report {}
foreach {group center_x center_y} $spare_groups {
  set gx [expr {round($center_x * $dbu)}]
  set gy [expr {round($center_y * $dbu)}]

  # Cells of the group, widest first
  set cells {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares.tcl: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${group}_${kind}_$index $master [$master getWidth]]
    }
  }
  set cells [lsort -integer -decreasing -index 2 $cells]

  # Rows by distance from the centre
  set by_distance {}
  foreach row $rows {
    set box [$row getBBox]
    lappend by_distance [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $gy)}]]
  }
  set by_distance [lsort -integer -index 1 $by_distance]

  set left $cells
  set width_limit [expr {round($spare_row_width * $dbu)}]
  set group_box {}
  foreach entry $by_distance {
    if {[llength $left] == 0} {
      break
    }
    set row  [lindex $entry 0]
    set box  [$row getBBox]
    set site [$row getSpacing]
    set origin [$box xMin]
    # Free sites within the group's stretch of this row
    set window_x1 [expr {$gx - $width_limit / 2}]
    set window_x2 [expr {$gx + $width_limit / 2}]
    set spans {}
    foreach span [spare_free_spans $row] {
      lassign $span x1 x2
      set x1 [expr {max($x1, $window_x1)}]
      set x2 [expr {min($x2, $window_x2)}]
      set x1 [expr {$origin + $site * int(ceil(double($x1 - $origin) / $site))}]
      if {$x2 - $x1 >= $site} {
        lappend spans [list $x1 $x2]
      }
    }
    set placed_here {}
    set still {}
    foreach cell $left {
      lassign $cell name master width
      set done 0
      set index 0
      foreach span $spans {
        lassign $span x1 x2
        if {$x2 - $x1 >= $width} {
          lappend placed_here [list $name $master $x1]
          lset spans $index 0 [expr {$x1 + $site * int(ceil(double($width) / $site))}]
          set done 1
          break
        }
        incr index
      }
      if {!$done} {
        lappend still $cell
      }
    }
    set left $still
    foreach item $placed_here {
      lassign $item name master x
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      set inst_box [$inst getBBox]
      lappend occupied [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
      incr spare_count
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      if {$group_box eq ""} {
        set group_box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
      } else {
        lassign $group_box bx1 by1 bx2 by2
        set group_box [list [expr {min($bx1, [$inst_box xMin])}] [expr {min($by1, [$inst_box yMin])}] \
                            [expr {max($bx2, [$inst_box xMax])}] [expr {max($by2, [$inst_box yMax])}]]
      }
    }
  }
  if {[llength $left] > 0} {
    error "spares.tcl: group $group has no room for [llength $left] cells near ($center_x, $center_y)"
  }

  # Ties
  # The tie nets are kept from repair, which would buffer or split them.
  set low_net  [odb::dbNet_create $block spare_${group}_lo]
  set high_net [odb::dbNet_create $block spare_${group}_hi]
  foreach net [list $low_net $high_net] {
    $net setSigType SIGNAL
  }
  foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    set master_name [[$inst getMaster] getName]
    if {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $low_net
      continue
    }
    if {[string match TIEHI* $master_name]} {
      [$inst findITerm H] connect $high_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] in $spare_high_pins} {
        $iterm connect $high_net
      } else {
        $iterm connect $low_net
      }
    }
  }
  foreach net [list $low_net $high_net] {
    if {[llength [$net getITerms]] < 2} {
      odb::dbNet_destroy $net
    } else {
      $net setDoNotTouch 1
    }
  }
  lassign $group_box bx1 by1 bx2 by2
  lappend spare_report [format "%s %d %.3f %.3f %.3f %.3f" $group [llength $cells] \
                          [expr {double($bx1) / $dbu}] [expr {double($by1) / $dbu}] \
                          [expr {double($bx2) / $dbu}] [expr {double($by2) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Group list
# ----------------------------------------------------------------------------
# The ECO scripts find the nearest group from this list.
set stream [open $spare_list w]
puts $stream "# group cells x1 y1 x2 y2 (um)"
foreach line $spare_report {
  puts $stream $line
}
close $stream
puts [format "spares: %d cells in %d groups, %.2f um2" $spare_count [llength $spare_report] $spare_area]
