source [file dirname [info script]]/../flow/platform.tcl
source [file dirname [info script]]/../flow/stage.tcl

read_stage $build/6_place.odb
source [file dirname [info script]]/../tools/frozen_repair.tcl
free_scan_enable

# port buffers
buffer_ports -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin {*}$repair_limits
keep_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/7_dplace.odb
estimate_parasitics -placement
report_stage dplace
