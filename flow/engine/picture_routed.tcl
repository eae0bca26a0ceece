# ----------------------------------------------------------------------------
# picture_routed.tcl : small picture of the routed engine
# ----------------------------------------------------------------------------
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_read lef
source $flow_dir/common/platform.tcl
source $flow_dir/engine/views.tcl
read_def $::env(PICTURE_DEF)

# Signal wires show over the tiles and SRAMs; the grid, the cells' own
# layers and the tracks would hide them.
set options {}
foreach layer {M1 M2 M8 M9 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Tracks/Pref" false} -display_option {"Tracks/Non Pref" false}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
