# ----------------------------------------------------------------------------
# tile_func.sdc : tile constraints, functional mode
# ----------------------------------------------------------------------------
# Units are the standard cells' own: ps and fF. Budgets are derived in the
# implementation plan, section 7, from the engine's floorplan.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode: the scan multiplexers select the functional data.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and variation
# ----------------------------------------------------------------------------
# The timing views are written without a driving cell, so that the engine
# counts its own drivers once.
if {![info exists ::env(TILE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Band-facing ports
# ----------------------------------------------------------------------------
set core_side [at_mean_arrival clk]
set band_inputs [get_ports {rst_n cmd_valid cmd_op[*] cfg_init_rank[*] cfg_teleport[*] cfg_damping[*]
                            edge_valid edge_data[*] result_ready xbar_out_ready
                            upd_valid upd_index[*] upd_value[*]}]
set band_outputs [get_ports {done residual[*] edge_ready result_valid result_data[*]
                             xbar_out_valid xbar_out_dest[*] xbar_out_index[*] xbar_out_value[*]
                             upd_ready upd_written}]
set_input_delay  {*}$core_side -max 470 $band_inputs
set_input_delay  {*}$core_side -min 0   $band_inputs
set_output_delay {*}$core_side -max 470 $band_outputs
set_output_delay {*}$core_side -min 0   $band_outputs

# ----------------------------------------------------------------------------
# SRAM ports
# ----------------------------------------------------------------------------
set bank_inputs  [get_ports {sum0_rdata[*] sum1_rdata[*] rank_rdata[*]}]
set bank_outputs [get_ports {sum0_ren sum0_raddr[*] sum0_wen sum0_waddr[*] sum0_wmask[*] sum0_wdata[*]
                             sum1_ren sum1_raddr[*] sum1_wen sum1_waddr[*] sum1_wmask[*] sum1_wdata[*]
                             rank_ce rank_we rank_addr[*] rank_wdata[*]}]
set_input_delay  {*}$core_side -max 480 $bank_inputs
set_input_delay  {*}$core_side -min 0   $bank_inputs
set_output_delay {*}$core_side -max 530 $bank_outputs
set_output_delay {*}$core_side -min 0   $bank_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Scan data comes from and goes to band registers like the other band ports,
# and takes their budget. A false path here would leave the first and last
# flip-flop of every chain unconstrained.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_side -max 470 $scan_inputs
set_input_delay  {*}$core_side -min 0   $scan_inputs
set_output_delay {*}$core_side -max 470 $scan_outputs
set_output_delay {*}$core_side -min 0   $scan_outputs
