source [file dirname [info script]]/platform.tcl

read_db $build/$::env(VIEW_STAGE).odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vsq.lef
