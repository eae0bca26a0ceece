# ----------------------------------------------------------------------------
# picture.tcl : small picture of a placed layout
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file     $::env(PICTURE_DEF)
set image_file   $::env(PICTURE_PNG)
set image_width  [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 600}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_def $def_file

# Cells, pins and the keep-out show; the grid and tracks would hide them.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Tracks/Pref" "Tracks/Non Pref" "Layers/M1" "Layers/M2"} {
  lappend options -display_option [list $control false]
}
save_image -width $image_width {*}$options $image_file
