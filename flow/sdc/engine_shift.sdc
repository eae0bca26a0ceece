# ----------------------------------------------------------------------------
# engine_shift.sdc : engine constraints, scan shift mode
# ----------------------------------------------------------------------------
# Units are the standard cells' own: ps and fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift and capture share this mode. scan_en is left free, so that the shift
# paths, a capture cycle at the test clock and the switching of scan_en
# itself are all timed.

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
# Scan chains by clock
# ----------------------------------------------------------------------------
# Chains 0 to 38 shift on clk (the tiles' 32, each behind a segment of the
# top's, and the top's own seven) and 39 on pclk. The bits are named one by one, because a wildcard inside
# a bus index matches nothing in the sign-off timer.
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

# ----------------------------------------------------------------------------
# Ports on clk: streams and the core scan chains
# ----------------------------------------------------------------------------
set core_side [at_mean_arrival clk]
set core_inputs  [get_ports [concat {edge_valid[*] edge_data[*] result_ready[*]} $core_scan_in]]
set core_outputs [get_ports [concat {edge_ready[*] result_valid[*] result_data[*]} $core_scan_out]]
set_input_delay  {*}$core_side -max 5000 $core_inputs
set_input_delay  {*}$core_side -min 0    $core_inputs
set_output_delay {*}$core_side -max 5000 $core_outputs
set_output_delay {*}$core_side -min 0    $core_outputs

# scan_en reaches the flip-flops and clock gates of both clocks, so it takes
# the budget on each.
set_input_delay  {*}$core_side -max 5000 [get_ports scan_en]
set_input_delay  {*}$core_side -min 0    [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports on pclk: APB, interrupt and the APB scan chains
# ----------------------------------------------------------------------------
set apb_side [at_mean_arrival pclk]
set apb_inputs  [get_ports [concat {paddr[*] psel penable pwrite pwdata[*]} $apb_scan_in]]
set apb_outputs [get_ports [concat {prdata[*] pready pslverr irq} $apb_scan_out]]
set_input_delay  {*}$apb_side -max 5000 $apb_inputs
set_input_delay  {*}$apb_side -min 0    $apb_inputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0    $apb_outputs
set_input_delay  {*}$apb_side -max 5000 -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_side -min 0    -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and are released through two-stage
# synchronizers, so only a bound on the wire to the first stage is kept.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# In shift mode functional crossings are still asynchronous; each is bounded
# to one period as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
