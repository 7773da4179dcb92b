source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage.tcl

set ::clock_tree_built 1
read_stage $build/8_cts.odb
free_scan_enable

# The M7 stripes of the top level are routing obstructions from the floorplan on.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Over the register files the macro grid's M5 straps and their vias to the M6 mesh
# leave fewer tracks than global routing counts, and the knots that the router could
# not open lay on M6 there. Those layers get less capacity over each macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  foreach layer $macro_route_layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $macro_route_adjustment
  }
}
global_route -congestion_report_file $build/groute_congestion.rpt -verbose {*}$global_route_options

# The kit's technology LEF has no antenna rules, so on ASAP7 both find nothing.
repair_antennas -ratio_margin $antenna_margin
check_antennas -report_file $build/groute_antenna.rpt

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
keep_port_buffers
detailed_placement
global_route -end_incremental

check_placement -verbose
write_db $build/9_groute.odb
write_def $build/9_groute.def
estimate_parasitics -global_routing
report_stage groute
