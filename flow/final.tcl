source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage.tcl

set ::clock_tree_built 1
read_stage $build/10_route.odb

filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/11_final.odb
write_def $build/11_final.def
write_verilog $build/11_final.v

extract_stage 11_final
report_stage final

# The platform gives M8 and M9 no resistance, which stops the drop analysis. The
# values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -voltage_file $build/final_$net.csv
}
