# ----------------------------------------------------------------------------
# finish.tcl : final database of the patched engine
# ----------------------------------------------------------------------------
set flow_dir           [file dirname [file dirname [file normalize [info script]]]]
set out_dir            $::env(ECO_OUT)
set final_dir          $out_dir/final
set report_dir         $out_dir/reports
set engine_constraints $::env(ENGINE_SDC)
file mkdir $final_dir $report_dir
source $flow_dir/engine/settings.tcl
source $flow_dir/engine/layout_settings.tcl
source $flow_dir/engine/corners.tcl

read_db $out_dir/route.odb
read_engine_constraints 1
set_engine_wires

# ----------------------------------------------------------------------------
# Supplies and placement
# ----------------------------------------------------------------------------
# The start database is filled, and its fillers stay as they are, so no
# filler is placed here.
global_connect
check_placement -verbose

set violations [count_route_violations $report_dir/eco_final_check.rpt]
puts "eco_final: $violations routing violations"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db      $final_dir/gas_engine.odb
write_def     $final_dir/gas_engine.def
write_verilog -remove_cells $engine_physical_cells $final_dir/gas_engine.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_engine $final_dir/gas_engine.spef
report_engine_stage eco_final
