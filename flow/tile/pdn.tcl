# ----------------------------------------------------------------------------
# pdn.tcl : tile power grid, M1 rails to M6 supply pins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# M5 runs across the rows and M6 along them. The M6 straps are the tile's
# supply pins, which the engine's M7 straps cross at any pitch. The keep-out's
# routing obstruction cuts every layer of the grid around it.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.30
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.54

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
