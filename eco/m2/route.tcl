source [file dirname [info script]]/../../flow/platform.tcl
source [file dirname [info script]]/../../flow/stage.tcl
source [file dirname [info script]]/../../flow/threshold_views.tcl

set stage $::env(M2_STAGE)
set ::clock_tree_built 1
foreach lef $lef_files { read_lef $lef }

# The base's setup margin may have swapped cells to SLVT of the same footprint, also
# where the settings name LVT alone.
if {"SLVT" ni $thresholds} { read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef }
read_def $build/m2_edit.def
read_corner_views
read_slvt_corner_views
read_sdc $::env(SDC_FILE)
set_timing_model
read_extraction_rules

set block [ord::get_db_block]
set channel [open $build/m2_nets.txt]
set changed [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route: no net $name in the edited layout" }
  if {[$net getWire] ne "NULL"} { error "route: $name still has wiring" }
}

# held wiring
# The router moves wires of other nets to make way, whatever their status. Every other
# net is therefore made special for the route, with its shapes as special wires, which
# the router takes as fixed. Its own wiring is detached meanwhile and attached again
# after the route.
set held {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed} continue
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
puts "route: [expr {[llength $held] / 2}] nets held, [llength $changed] to route"

# changed nets
# Signal routing stays at M2 to M6, so that the reserved M7 and the power layers keep
# every shape of the base.
set fix_layers M2-M6
set_routing_layers -signal $fix_layers -clock $fix_layers
global_route -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build/m2_route_drc.rpt -verbose 1

foreach {net wire} $held {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
  $wire attach $net
}

drt::check_drc -output_file $build/m2_drc.rpt
check_antennas -report_file $build/m2_antenna.rpt
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v

extract_stage $stage
report_stage m2

# paths through the spares' outputs
hold_scan_enable
set spare_outputs [get_nets [lsearch -all -inline -regexp $changed {^spare_.*_Y$}]]
set report $build/m2_paths.rpt
report_checks -path_delay max -corner slow -through $spare_outputs -group_path_count 100 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -corner fast -through $spare_outputs -group_path_count 100 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -through $spare_outputs -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -through $spare_outputs -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
free_scan_enable
