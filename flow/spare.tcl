source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/spare_plan.tcl
source [file dirname [info script]]/threshold_views.tcl

set ::clock_tree_built 1
read_stage $build/13_eco.odb
foreach corner {slow fast} { read_spef -corner $corner $build/13_eco.spef }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [expr {[$core xMax] - $core_x}]
set core_height [expr {[$core yMax] - $core_y}]

# cluster grid
set columns [expr {int(ceil($core_width / ($spare_pitch * $dbu)))}]
set rows [expr {int(ceil($core_height / ($spare_pitch * $dbu)))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $rows}]
puts "spare: $columns x $rows clusters, pitch [format %.2f [expr {$step_x / $dbu}]] x [format %.2f [expr {$step_y / $dbu}]] um"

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

set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set spares {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {int($core_x + ($column + 0.5) * $step_x)}]
    set y [expr {int($core_y + ($row + 0.5) * $step_y)}]
    set prefix spare_${column}_${row}

    # cluster cells
    set inputs {}
    foreach {master_name count} $spare_mix {
      set master [[ord::get_db] findMaster $master_name]
      set kind [string tolower [lindex [split $master_name _] 0]]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
          if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
          } else {
            $iterm connect [odb::dbNet_create $block [$inst getName]_[$mterm getName]]
          }
        }
      }
    }

    # Inputs are tied low through tie cells of the cluster, a few dozen pins each.
    set ties [expr {int(ceil([llength $inputs] / double($spare_tie_fanout)))}]
    for {set tie 0} {$tie < $ties} {incr tie} {
      set inst [odb::dbInst_create $block $tie_master ${prefix}_tielo_$tie]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      set net [odb::dbNet_create $block ${prefix}_tie_$tie]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
      }
      foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
    }
  }
}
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
