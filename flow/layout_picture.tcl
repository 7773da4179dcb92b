source [file dirname [info script]]/platform.tcl

foreach lef $lef_files { read_lef $lef }
read_def $build/$::env(PICTURE_STAGE).def

# routed signal layers with the macros and the M7 stripes; the power straps above hide the rest
proc draw {} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M3 M4 M7} { gui::set_display_controls "Layers/$layer" visible true }
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.05 $::build/layout.png
  save_image -resolution 0.4 $::env(LAYOUT_PICTURE)
}
gui::show draw false
