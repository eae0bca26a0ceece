# ----------------------------------------------------------------------------
# engine_func.sdc : engine constraints, functional mode
# ----------------------------------------------------------------------------
# Units are the standard cells' own: ps and fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1176  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Functional mode: the scan multiplexers select the functional data.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and variation
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The SRAM macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Stream interfaces (clk)
# ----------------------------------------------------------------------------
set core_side [at_mean_arrival clk]
set stream_inputs  [get_ports {edge_valid[*] edge_data[*] result_ready[*]}]
set stream_outputs [get_ports {edge_ready[*] result_valid[*] result_data[*]}]
set_input_delay  {*}$core_side -max 530 $stream_inputs
set_input_delay  {*}$core_side -min 0   $stream_inputs
set_output_delay {*}$core_side -max 470 $stream_outputs
set_output_delay {*}$core_side -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# APB and interrupt (pclk)
# ----------------------------------------------------------------------------
set apb_side [at_mean_arrival pclk]
set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay  {*}$apb_side -max 5000 $apb_inputs
set_input_delay  {*}$apb_side -min 0    $apb_inputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Each chain's ports take the shift mode's budgets on the clock of the
# chain: 0 to 38 on clk, 39 on pclk. The bits are named one by one,
# because a wildcard inside a bus index matches nothing in the sign-off timer.
set core_scan_in  {}
set core_scan_out {}
set apb_scan_in   {}
set apb_scan_out  {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain < 39} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  } else {
    lappend apb_scan_in   "scan_in\[$chain\]"
    lappend apb_scan_out  "scan_out\[$chain\]"
  }
}
set_input_delay  {*}$core_side -max 5000 [get_ports $core_scan_in]
set_input_delay  {*}$core_side -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_side -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$apb_side  -max 5000 [get_ports $apb_scan_in]
set_input_delay  {*}$apb_side  -min 0    [get_ports $apb_scan_in]
set_output_delay {*}$apb_side  -max 5000 [get_ports $apb_scan_out]
set_output_delay {*}$apb_side  -min 0    [get_ports $apb_scan_out]

# Scan data carries nothing in functional mode, and a shift budget exceeds
# the core period, so setup from and to the scan ports is not checked here.
# The shift mode times it. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and are released through two-stage
# synchronizers, so only a bound on the wire to the first stage is kept.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Toggles pass two-stage synchronizers and their
# data is static when sampled, so each path is bounded to one clk period to
# keep the bits of a word within one sampling edge of each other.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
