# ----------------------------------------------------------------------------
# regions.tcl : placement regions for the band slots and the west end
# ----------------------------------------------------------------------------
# Sourced by floorplan.tcl with the geometry of the die. The placer closes a
# region to all cells but its own, so a region takes the registers that
# keep their RTL names and the unnamed logic that serves only them.
# place.tcl drops the regions after global placement, which leaves the
# clock tree and the repairs free.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Regions and their modules
# ----------------------------------------------------------------------------
# A slot is the band in front of its tile. It holds the tile's output queue, crossbar input stage and BIST collars,
# and the stream registers of its lanes: both port registers of the column
# in the south band, the link register in the north band.
lassign $south_band band_x1 south_y1 band_x2 south_y2
lassign $north_band band_x1 north_y1 band_x2 north_y2
set regions {}
for {set tile 0} {$tile < 8} {incr tile} {
  lassign $slot_box($tile) x1 x2
  set modules [list "u_xbar.g_source\\\[$tile\\\]." "u_xbar.g_destination\\\[$tile\\\]." "u_mem$tile."]
  # Each band's hop register of a source stands in the slot of that source's
  # column, where the link from the source arrives, so the broadcast along
  # the band starts from every column alike.
  set band   [expr {$tile / 4}]
  set column [expr {$tile % 4}]
  foreach source [list $column [expr {$column + 4}]] {
    lappend modules "u_xbar.g_band\\\[$band\\\].g_source\\\[$source\\\]."
  }
  if {$tile < 4} {
    set boxes [list [list $x1 $south_y1 $x2 $south_y2]]
    foreach lane [list $tile [expr {$tile + 4}]] {
      lappend modules "u_edge_port$lane." "u_result_port$lane."
    }
  } else {
    set boxes [list [list $x1 $north_y1 $x2 $north_y2]]
    lappend modules "u_edge_north$tile." "u_result_north$tile."
  }
  lappend regions [list slot$tile $boxes $modules]
}
# The tiles' command, configuration, done and residual pins face the
# channel between the rows, so their band registers stand in it.
lassign $row_channel channel_x1 channel_y1 channel_x2 channel_y2
lappend regions [list channel [list [list $channel_x1 $channel_y1 $channel_x2 $channel_y2]] {
  band_start_q band_op_q band_init_rank_q band_teleport_q band_damping_q band_done_q band_residual_q
}]
# The core reset synchronizer stays free: its output reaches every core
# register, so it belongs in the middle of the die, not at the west end.
lappend regions [list west [list $west_box] {
  u_apb_regs. u_phase_ctrl. u_residual_sum. u_bist_ctrl. u_command_cdc. u_status_cdc.
  u_apb_reset_sync. u_apb_reset_to_core. u_core_reset_to_apb.
  u_apb_reset_return. u_core_reset_return. u_core_busy_to_apb.
}]

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------
# Named cells join by their module, and a slot's tile and SRAMs count as
# its own. Unnamed cells join in rounds, when every member that they meet on
# a net of few pins is of one region, so the SRAM multiplexers and port
# gates go with their slot. A cell that meets a named register of no region
# stays free with it, or its logic would be held away from it.
set region_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_(?:tile|mem)(\d)} $name -> tile] && [[$inst getMaster] isBlock]} {
    dict set region_of $inst slot$tile
    continue
  }
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
    continue
  }
  if {[regexp {^_\d+_$} $name]} {
    lappend unnamed $inst
    continue
  }
  set home free
  foreach region $regions {
    lassign $region region_name boxes modules
    foreach module $modules {
      if {[string match "$module*" $name]} {
        set home $region_name
        break
      }
    }
  }
  dict set region_of $inst $home
}

for {set round 0} {$round < $engine_region_rounds} {incr round} {
  set left {}
  foreach inst $unnamed {
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
        continue
      }
      set terms [$net getITerms]
      if {[llength $terms] > $engine_region_fanout} {
        continue
      }
      foreach other $terms {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $region_of $neighbour]} {
          dict set found [dict get $region_of $neighbour] 1
        }
      }
    }
    if {[dict size $found] == 1 && ![dict exists $found free]} {
      dict set region_of $inst [lindex [dict keys $found] 0]
    } else {
      lappend left $inst
    }
  }
  set unnamed $left
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
foreach region $regions {
  lassign $region region_name boxes modules
  set region_area($region_name) 0.0
  set region_count($region_name) 0
}
dict for {inst region_name} $region_of {
  set master [$inst getMaster]
  if {[$master isBlock] || $region_name eq "free"} {
    dict unset region_of $inst
    continue
  }
  set region_area($region_name) [expr {$region_area($region_name) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr region_count($region_name)
}

foreach region $regions {
  lassign $region region_name boxes modules
  set db_region [odb::dbRegion_create $block $region_name]
  $db_region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $db_region $region_name]
  set room 0.0
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $db_region $x1 $y1 $x2 $y2
    set room [expr {$room + double($x2 - $x1) * ($y2 - $y1) / ($dbu * $dbu)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set inst_box [$inst getBBox]
        set overlap_x [expr {min($x2, [$inst_box xMax]) - max($x1, [$inst_box xMin])}]
        set overlap_y [expr {min($y2, [$inst_box yMax]) - max($y1, [$inst_box yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
          set room [expr {$room - double($overlap_x) * $overlap_y / ($dbu * $dbu)}]
        }
      }
    }
  }
  puts [format "regions: %-6s %5d cells %7.1f um2 in %7.1f um2 (%.0f%%)" \
          $region_name $region_count($region_name) $region_area($region_name) $room [expr {100 * $region_area($region_name) / $room}]]
}
dict for {inst region_name} $region_of {
  [$block findGroup $region_name] addInst $inst
}
puts "regions: [llength $unnamed] unnamed cells and the other named ones stay free"
