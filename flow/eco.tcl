source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage.tcl

set ::clock_tree_built 1
read_stage $build/11_final.odb
foreach corner {slow fast} { read_spef -corner $corner $build/11_final.spef }
free_scan_enable

# Fillers go while cells are sized and added, and come back after routing.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
if {$eco_power_recovery} {
  repair_timing -recover_power 100 -setup_margin $recovery_margin
}
repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_padding_options $eco_hold_padding]
keep_port_buffers
detailed_placement
global_route -end_incremental
route_until_clean $build/eco_drc.rpt
check_antennas -report_file $build/eco_antenna.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/13_eco.odb
write_def $build/13_eco.def
write_verilog $build/13_eco.v

extract_stage 13_eco
report_stage eco
