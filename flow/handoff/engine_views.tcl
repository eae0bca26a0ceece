# ----------------------------------------------------------------------------
# engine_views.tcl : engine abstract and timing model, one view a session
# ----------------------------------------------------------------------------
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set database $::env(ENGINE_DB)
set view     $::env(ENGINE_VIEW)
set view_dir $::env(ENGINE_VIEW_DIR)
file mkdir $view_dir $::env(ENGINE_WORK_DIR)
source $flow_dir/engine/settings.tcl

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The engine has no supply terminals of its own, so the abstract would list
# every supply shape down to the M1 rails. The pins are made here instead,
# in this session only: one port per bump pad, holding the M9 straps of the
# pad's rail under it. Bumps stand as the grid script places them, and the
# sign-off feed points lie on these straps. Every layer in use is closed
# over the die but for the pins.
if {$view eq "lef"} {
  read_db $database
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDefUnits]
  set m9    [[ord::get_db_tech] findLayer M9]
  set pitch $engine_bump_pitch
  set half  [expr {$engine_bump_pad / 2}]
  set die_x [expr {double([$die xMax]) / $dbu}]
  set die_y [expr {double([$die yMax]) / $dbu}]
  set first_y [expr {fmod(($die_y - $pitch / 2) / 2, $pitch / 2)}]

  foreach {name first_x offset_y} [list VDD [expr {$pitch / 2}] 0.0 VSS $pitch [expr {$pitch / 2}]] {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set pads 0
    for {set y [expr {$first_y + $offset_y}]} {$y + $half <= $die_y} {set y [expr {$y + $pitch}]} {
      for {set x $first_x} {$x + $half <= $die_x} {set x [expr {$x + $pitch}]} {
        set pad [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
                   {expr {round($value * $dbu)}}]
        lassign $pad pad_x1 pad_y1 pad_x2 pad_y2
        set centre_y [expr {round($y * $dbu)}]
        set under {}
        foreach strap $straps {
          lassign $strap x1 y1 x2 y2
          if {$x2 > $pad_x1 && $x1 < $pad_x2 && $y1 <= $centre_y && $centre_y <= $y2} {
            lappend under [list $x1 [expr {max($y1, $pad_y1)}] $x2 [expr {min($y2, $pad_y2)}]]
          }
        }
        if {![llength $under]} {
          error "engine_views: no $name strap under the bump at ($x, $y)"
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach box $under {
          odb::dbBox_create $bpin $m9 {*}$box
        }
        $bpin setPlacementStatus FIRM
        incr pads
      }
    }
    puts "engine_views: $name $pads bump pads"
  }

  write_abstract_lef -bloat_occupied_layers $view_dir/gas_engine.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# One corner a session, with the tile's model and the SRAMs' typical view
# for it. The constraints are read without their driving cells, so that the
# chip counts its own drivers once. Editing the mode's file instead would
# change the content stamps of the engine's stages and rebuild its layout.
set corner $view
set platform_read liberty
source $flow_dir/common/platform.tcl
source $flow_dir/engine/views.tcl
read_db $database

source $flow_dir/handoff/helpers.tcl
set constraints $::env(ENGINE_WORK_DIR)/engine_func_views_$corner.sdc
write_constraints $::env(ENGINE_SDC) $constraints {{^\s*set_driving_cell\s}}

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $::env(ENGINE_SPEF)
write_timing_model -library_name gas_engine_$corner -cell_name gas_engine $view_dir/gas_engine_$corner.lib
