# ----------------------------------------------------------------------------
# power.tcl : standard-cell power at TT from one activity dump
# ----------------------------------------------------------------------------
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(POWER_LEVEL)
set report   $::env(POWER_REPORT)

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------
set corner   TT
set flavours {LVT RVT SLVT}
set platform_read {lef liberty}
source $flow_dir/common/platform.tcl
if {$level eq "engine"} {
  source $flow_dir/engine/views.tcl
}
read_def $::env(POWER_DEF)

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
# A routed layout brings its extracted wires. A placed one has neither wires
# nor a clock tree, so its wires are estimated from the placement with the
# platform's layer values.
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
  set wires extracted
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wires estimated
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Macros (SRAMs and, at the engine, the tiles' timing models) are reported
# apart, so that the standard cells' share is the total less theirs.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}

report_power -digits 4 -format json > $report.json
if {[llength $macros] > 0} {
  report_power -instances $macros -digits 4 -format json > $report.macros.json
}
puts "power: $level, wires $wires, [llength $macros] macros"
