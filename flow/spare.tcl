source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/spare_plan.tcl
source [file dirname [info script]]/threshold_views.tcl

set ::clock_tree_built 1
read_stage $build/13_eco.odb
foreach corner {slow fast} { read_spef -corner $corner $build/13_eco.spef }

set block [ord::get_db_block]
lassign [spare_grid $block] columns rows step_x step_y

# Every cell of the base keeps its place: only the spare cells are legalised.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set spares [create_spare_clusters $columns $rows $step_x $step_y]
puts "spare: [llength $spares] cells placed at the cluster points"

detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $spares { $inst setDoNotTouch 1 }
global_route -end_incremental
route_until_clean $build/spare_drc.rpt
check_antennas -report_file $build/spare_antenna.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose

# setup margin
# The router moves a few neighbouring wires to reach the new pins, and the sign-off's
# port budgets count from the register nearest the mean clock arrival, which such a
# change can move by a few picoseconds. Revision B kept only 0.4 ps over its +30 ps bar
# in release 1.3, so paths under the margin get SLVT cells of the same footprint, which
# changes neither a place nor a wire.
if {"SLVT" ni $thresholds} { read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef }
read_slvt_corner_views
extract_stage 14_spare
repair_timing -setup -setup_margin $spare_setup_margin -sequence vt_swap -match_cell_footprint

write_db $build/14_spare.odb
write_def $build/14_spare.def
write_verilog $build/14_spare.v

extract_stage 14_spare
report_stage spare
