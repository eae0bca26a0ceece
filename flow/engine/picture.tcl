# ----------------------------------------------------------------------------
# picture.tcl : small picture of the placed engine
# ----------------------------------------------------------------------------
# The common picture script reads the kit's cells alone, and the engine's
# DEF also holds the tile and the SRAMs, so their views come first here.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_read lef
source $flow_dir/common/platform.tcl
source $flow_dir/engine/views.tcl
read_def $::env(PICTURE_DEF)

# Cells are too small to draw at this scale, so their density is shown over
# the tiles, the SRAMs and the pins; the grid and the tracks would hide them.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Heat Maps/Placement Density" true}
lappend options -display_option {"Tracks/Pref" false} -display_option {"Tracks/Non Pref" false}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
