# ----------------------------------------------------------------------------
# vt_trial.tcl : threshold swaps on the placed level's worst paths
# ----------------------------------------------------------------------------
# A trial on the placement, which is not written back. Every cell of a path
# below the target slack is first given its LVT twin, and then, for what is
# still below it, its SLVT twin, round by round, as long as the SLVT share of
# the level stays within its limit. Paths that start or end at a port are
# left out, because their slack rests on the level's port budgets. The worst
# paths are then written again for grouping, with a list of the swaps, and
# the swapped netlist and its estimates for a flat session.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(STUDY_LEVEL)
set out_dir  $::env(STUDY_OUT)
set target   $::env(STUDY_TARGET_PS)
set pool     $::env(STUDY_ENDPOINTS)
set limit    0.25
set rounds   8
file mkdir $out_dir
source $flow_dir/study/path_dump.tcl

# The SLVT cells' LEF goes in ahead of the libraries, so that their cells
# are not barred for want of a layout.
read_db $::env(STUDY_DB)
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set flavours      {LVT RVT SLVT}
set platform_read liberty
source $flow_dir/common/platform.tcl
if {$level eq "engine"} {
  source $flow_dir/engine/settings.tcl
  source $flow_dir/engine/views.tcl
  set signal_layers $engine_signal_layers
} else {
  source $flow_dir/tile/settings.tcl
  set signal_layers $tile_signal_layers
}

read_sdc $::env(STUDY_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell count by flavour
# ----------------------------------------------------------------------------
# Standard cells other than taps, as the project's share script counts them
proc count_cells {} {
  set counts [dict create total 0 SL 0]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag] || [string match TAPCELL* $master]} {
      continue
    }
    dict incr counts total
    if {$tag eq "SL"} {
      dict incr counts SL
    }
  }
  return $counts
}

# ----------------------------------------------------------------------------
# Rounds of swaps
# ----------------------------------------------------------------------------
set swap_file [open $out_dir/${level}_vt_swaps.tsv w]
puts $swap_file [join {phase round instance from to startpoint endpoint} "\t"]
set summary {}
set counts [count_cells]
set budget [expr {int($limit * [dict get $counts total]) - [dict get $counts SL]}]
lappend summary [format "start: worst %s ps, SLVT %d of %d cells" [picoseconds [sta::worst_slack_cmd max]] \
                   [dict get $counts SL] [dict get $counts total]]

foreach {phase from_tags to_tag} {LVT {R} L SLVT {L R} SL} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set swapped 0
    set below 0
    foreach end [find_timing_paths -path_delay max -group_path_count $pool -endpoint_path_count 1 \
                   -slack_max $target -sort_by_slack] {
      set start_pin [get_property $end startpoint]
      set end_pin   [get_property $end endpoint]
      if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
        continue
      }
      incr below
      foreach point [$end points] {
        set pin [$point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst   [sta::sta_to_db_inst [get_property $pin instance]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base tag] || $tag ni $from_tags} {
          continue
        }
        if {$to_tag eq "SL" && $budget <= 0} {
          continue
        }
        set twin ${base}_ASAP7_75t_$to_tag
        if {[$db findMaster $twin] eq "NULL"} {
          continue
        }
        replace_cell [get_cells [$inst getName]] $twin
        if {$to_tag eq "SL"} {
          incr budget -1
        }
        incr swapped
        puts $swap_file [join [list $phase $round [$inst getName] $master $twin [get_full_name $start_pin] \
                                 [get_full_name $end_pin]] "\t"]
      }
    }
    estimate_parasitics -placement
    set counts [count_cells]
    lappend summary [format "%s round %d: %d paths below %s ps, %d cells swapped, worst %s ps, SLVT %d of %d cells (%.1f%%)" \
                       $phase $round $below $target $swapped [picoseconds [sta::worst_slack_cmd max]] \
                       [dict get $counts SL] [dict get $counts total] \
                       [expr {100.0 * [dict get $counts SL] / [dict get $counts total]}]]
    puts [lindex $summary end]
    if {$swapped == 0} {
      break
    }
  }
}
close $swap_file

set stream [open $out_dir/${level}_vt_trial.txt w]
puts $stream [join $summary "\n"]
close $stream

# ----------------------------------------------------------------------------
# Paths after the swaps, and the netlist and estimates for the flat session
# ----------------------------------------------------------------------------
estimate_parasitics -placement -spef_file $out_dir/${level}_vt.spef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/${level}_vt.v
dump_worst_paths $out_dir/${level}_vt.tsv $pool
