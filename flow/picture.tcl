source [file dirname [info script]]/platform.tcl

foreach lef $lef_files { read_lef $lef }
read_def $build/6_place.def

proc draw {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M1 M4 M7} { gui::set_display_controls "Layers/$layer" visible true }
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.1 $::build/place.png

  # single cells vanish at this scale, so the small copy shows their density
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution 0.4 $::env(SMALL_PICTURE)
}
gui::show draw false
