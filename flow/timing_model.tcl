source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/threshold_views.tcl

# One corner a session: with several loaded, the fast view would take the slow clock to
# output. The SDC has no set_driving_cell, which would add the port driver to every arc.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set corner_map [dict get {slow {} typ {_SS_ _TT_} fast {_SS_ _FF_}} $corner]

# the register files keep their one typical view at every corner
read_db $build/$stage.odb
foreach file [layout_liberty_files] { read_liberty [string map $corner_map $file] }
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_timing_model
read_spef $build/$stage.spef
write_timing_model -library_name vsq_$corner $::env(VIEW_DIR)/vsq_$corner.lib
