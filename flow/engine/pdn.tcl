# ----------------------------------------------------------------------------
# pdn.tcl : engine grid from the M9 bump straps down to tiles and rows
# ----------------------------------------------------------------------------
# Sourced by floorplan.tcl with settings.tcl and the geometry of the die.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
# These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------
# The mesh repeats every fifth of the bump pitch. VDD bumps stand at
# (25 + 50i, y0 + 50j) and VSS bumps half a pitch off in both directions, so
# two straps of each rail run under every pad of that rail, 5 um from its
# centre. The rows of bumps stand symmetric about the channel between the
# tile rows, which puts a row of each rail over each band: with the first
# VDD row at 25 um, the south band's SRAMs drew their ground current from a
# row 24 um away and dropped 2.34% against 2.0%. Offsets place strap centres
# from the core's corner.
lassign $core_box core_x core_y
lassign $die_box die_x die_y die_x2 die_y2
set bump_first    [expr {$engine_bump_pitch / 2}]
set bump_first_y  [expr {fmod(($die_y2 - $engine_bump_pitch / 2) / 2, $engine_bump_pitch / 2)}]
set mesh_spacing  [expr {$engine_mesh_pitch / 2 - $engine_mesh_width}]
set mesh_start    [expr {$bump_first - $engine_mesh_pitch / 2}]
set mesh_start_y  [expr {$bump_first_y - $engine_mesh_pitch / 2}]
set mesh_offset_x [expr {fmod($mesh_start - $core_x + 10 * $engine_mesh_pitch, $engine_mesh_pitch)}]
set mesh_offset_y [expr {fmod($mesh_start_y - $core_y + 10 * $engine_mesh_pitch, $engine_mesh_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 rails (with the kit's M2 twins) feed the top's rows. M5 straps cross
# the rows and the SRAMs' M4 stripes, M6 straps join them to the M7 straps,
# and M7 straps cross the tiles' M6 supply pins, so that M8 and M9 reach all.
define_pdn_grid -name engine -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width $engine_macro_strap_width -spacing 0.072 \
  -pitch $engine_macro_strap_pitch -offset 0.300
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.540
add_pdn_stripe -grid engine -layer M7 -width $engine_strap_width \
  -pitch $engine_strap_pitch -offset 1.000
add_pdn_stripe -grid engine -layer M8 -width $engine_mesh_width -spacing $mesh_spacing \
  -pitch $engine_mesh_pitch -offset $mesh_offset_y
add_pdn_stripe -grid engine -layer M9 -width $engine_mesh_width -spacing $mesh_spacing \
  -pitch $engine_mesh_pitch -offset $mesh_offset_x

add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# Cuts between M6 and M7 at a pitch that keeps their spacing legal
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
# Cuts between M8 and M9 at a pitch that the GDS check passes
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The core grid stops a halo short of each tile, as it does at the SRAMs,
# because M5 strap ends at the tile edge leave no room for the wires that
# reach the tile's M5 pins beside them.
define_pdn_grid -name tiles -macro -cells gas_tile -voltage_domains CORE \
  -halo [list $engine_macro_halo_x $engine_macro_halo_y]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE \
  -halo [list $engine_macro_halo_x $engine_macro_halo_y]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
