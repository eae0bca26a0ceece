# ----------------------------------------------------------------------------
# flat_paths.tcl : worst setup paths of the placed engine, timed flat
# ----------------------------------------------------------------------------
# Every tile instance is linked to the placed tile's netlist and the top to
# its own, each with the wire estimates of its placement. The clock is ideal,
# as at placement. With STUDY_RETIME the selected paths of an earlier
# session are timed again on the parasitics given, which then hold no wires.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/study/path_dump.tcl

# Liberty alone, so that each tile stays a hierarchy for read_spef -path
set flavours      {LVT RVT SLVT}
set platform_read liberty
source $flow_dir/common/platform.tcl
foreach master {fakeregfile_128x64 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_verilog $::env(STUDY_TILE_NETLIST)
read_verilog $::env(STUDY_ENGINE_NETLIST)
link_design gas_engine

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "gas_tile"} {
    if {![get_property $cell is_hierarchical]} {
      error "flat_paths.tcl: [get_full_name $cell] is not linked to the tile netlist"
    }
    lappend tiles [get_full_name $cell]
  }
}
if {[llength $tiles] != 8} {
  error "flat_paths.tcl: [llength $tiles] tile instances with the tile netlist, 8 expected"
}

read_spef $::env(STUDY_ENGINE_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(STUDY_TILE_SPEF)
}
read_sdc $::env(STUDY_SDC)
report_worst_slack -max

if {[info exists ::env(STUDY_RETIME)]} {
  retime_paths $::env(STUDY_RETIME) $::env(STUDY_SELECT) $::env(STUDY_REPORT)
} else {
  dump_worst_paths $::env(STUDY_REPORT) $::env(STUDY_ENDPOINTS)
  report_bank_crossings [file rootname $::env(STUDY_REPORT)]_bank.tsv
}
