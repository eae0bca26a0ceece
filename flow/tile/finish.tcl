# ----------------------------------------------------------------------------
# finish.tcl : tile fillers, supplies and final database
# ----------------------------------------------------------------------------
set flow_dir         [file dirname [file dirname [file normalize [info script]]]]
set out_dir          $::env(TILE_OUT)
set final_dir        $out_dir/final
set report_dir       $out_dir/reports
set tile_constraints $::env(TILE_SDC)
file mkdir $final_dir $report_dir
source $flow_dir/tile/settings.tcl
source $flow_dir/tile/corners.tcl

read_db $out_dir/route.odb
read_tile_constraints 1
set_tile_wires

# ----------------------------------------------------------------------------
# Fillers and supplies
# ----------------------------------------------------------------------------
# Every row is filled, so each n-well runs on to a tap, with fillers of the
# threshold flavour beside them. Plain fillers only, because decap cells
# carry M1 shapes that can break spacing to routed wires.
filler_placement $tile_filler_cells
global_connect
check_placement -verbose

set violations [count_route_violations $report_dir/finish_check.rpt]
puts "finish: $violations routing violations with fillers"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db      $final_dir/gas_tile.odb
write_def     $final_dir/gas_tile.def
write_verilog -remove_cells $tile_physical_cells $final_dir/gas_tile.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_tile $final_dir/gas_tile.spef
report_tile_stage final
