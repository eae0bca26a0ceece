# ----------------------------------------------------------------------------
# finish.tcl : engine fillers, supplies and final database
# ----------------------------------------------------------------------------
set flow_dir           [file dirname [file dirname [file normalize [info script]]]]
set out_dir            $::env(ENGINE_OUT)
set final_dir          $out_dir/final
set report_dir         $out_dir/reports
set engine_constraints $::env(ENGINE_SDC)
file mkdir $final_dir $report_dir
source $flow_dir/engine/settings.tcl
source $flow_dir/engine/layout_settings.tcl
source $flow_dir/engine/corners.tcl

read_db $out_dir/eco_hold.odb
read_engine_constraints 1
set_engine_wires

# ----------------------------------------------------------------------------
# Fillers and supplies
# ----------------------------------------------------------------------------
# Every row is filled, so each n-well runs on to a tap, with fillers of the
# threshold flavour beside them. Plain fillers only, because decap cells
# carry M1 shapes that can break spacing to routed wires.
filler_placement $engine_filler_cells
global_connect
check_placement -verbose

set violations [count_route_violations $report_dir/finish_check.rpt]
puts "finish: $violations routing violations with fillers"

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
report_engine_stage final
