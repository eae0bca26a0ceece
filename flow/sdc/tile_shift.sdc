# ----------------------------------------------------------------------------
# tile_shift.sdc : tile constraints, scan shift mode
# ----------------------------------------------------------------------------
# Units are the standard cells' own: ps and fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Shift and capture share this mode. scan_en is left free, so that the shift
# paths, a capture cycle at the test clock and the switching of scan_en
# itself are all timed.

# ----------------------------------------------------------------------------
# Drivers, loads and variation
# ----------------------------------------------------------------------------
if {![info exists ::env(TILE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every port shares the shift period with the engine's band registers. The
# clock port takes no input delay.
set core_side [at_mean_arrival clk]
set_input_delay  {*}$core_side -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$core_side -min 0    [all_inputs -no_clocks]
set_output_delay {*}$core_side -max 4000 [all_outputs]
set_output_delay {*}$core_side -min 0    [all_outputs]

# scan_en comes from the engine's port, whose budget is 5 ns, through the
# top's tree, which took 1.3 ns at SS to the farthest tile in release 1.0's
# layout. The tile's budget leaves the top 2 ns.
set_input_delay  {*}$core_side -max 7000 [get_ports scan_en]
