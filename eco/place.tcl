source [file dirname [info script]]/../flow/platform.tcl

if {$place_timing_views eq "stage"} {
  source [file dirname [info script]]/../flow/stage.tcl
  read_stage $build/5_grid.odb
} else {
  read_db $build/5_grid.odb
  read_timing_views
  read_sdc $::env(SDC_FILE)
  set_timing_model
}
source [file dirname [info script]]/../tools/frozen_repair.tcl

# The chains are stitched already, so placement runs once. scan_en stays free during
# repair, so that its net gets a buffer tree and shift paths are repaired too.
unset_case_analysis [get_ports scan_en]

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build/6_place.odb
write_def $build/6_place.def
write_verilog $build/6_place.v

# timing at ss with the functional constraints, ideal clock
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place_hold.rpt
report_worst_slack -max -digits 1 > $build/place_summary.rpt
report_tns -digits 1 >> $build/place_summary.rpt
report_design_area >> $build/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_summary.rpt
