source [file dirname [info script]]/platform.tcl

foreach lef $lef_files { read_lef $lef }
read_def $build/$::env(PICTURE_STAGE).def

# routed layers with the macros and the M7 stripes; nets stay hidden at this scale
proc draw {} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M2 M4 M5 M6 M7 M9} { gui::set_display_controls "Layers/$layer" visible true }
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.05 $::build/layout.png
  save_image -resolution 0.4 $::env(LAYOUT_PICTURE)
}
gui::show draw false
