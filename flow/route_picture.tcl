source [file dirname [info script]]/platform.tcl

foreach lef $lef_files { read_lef $lef }
read_def $build/9_groute.def

# The picture tool can't read the router's database, so the congestion map comes
# from its own global route of the same placement, on the same layers and M7 stripes.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $build/groute_picture_congestion.rpt

proc draw {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M1 M5 M7} { gui::set_display_controls "Layers/$layer" visible true }
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.1 $::build/groute.png

  gui::set_display_controls "Layers/*" visible false
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution 0.1 $::build/groute_congestion.png
}
gui::show draw false
