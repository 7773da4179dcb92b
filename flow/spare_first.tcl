source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/spare_plan.tcl

read_db $build/5_scan.odb
set block [ord::get_db_block]

# The clusters are laid in before any cell of the netlist is placed, and stay fixed, so
# the plan's grid holds wherever the logic later goes.
lassign [spare_grid $block] columns rows step_x step_y
set spares [create_spare_clusters $columns $rows $step_x $step_y]
puts "spare: [llength $spares] cells at the cluster points"

# The legaliser would also set down the netlist's cells, which are not placed yet, so
# each cluster is packed into free sites here: rows taken outward from the centre's
# row, a window of cluster_width centred on the cluster point in each.
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
set rows_by_y {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  dict set rows_by_y $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] [$site getHeight] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set margin_x 0
  set margin_y 0
  if {[[$inst getMaster] isBlock]} {
    set margin_x $halo_x
    set margin_y $halo_y
  }
  foreach y $row_ys {
    set height [lindex [dict get $rows_by_y $y] 3]
    if {$y + $height <= [$box yMin] - $margin_y || $y >= [$box yMax] + $margin_y} continue
    dict lappend taken $y [list [expr {[$box xMin] - $margin_x}] [expr {[$box xMax] + $margin_x}]]
  }
}

proc site_free {taken y left right} {
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} { return 0 }
  }
  return 1
}

set window [expr {round($spare_cluster_width * $dbu)}]
set clusters {}
foreach inst $spares {
  regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> prefix
  dict lappend clusters $prefix $inst
}
foreach prefix [dict keys $clusters] {
  set members [dict get $clusters $prefix]
  lassign [[lindex $members 0] getLocation] centre_x centre_y
  set order [lsort -integer -index 1 [lmap y $row_ys {list $y [expr {abs($y - $centre_y)}]}]]
  set index 0
  foreach item $order {
    set y [lindex $item 0]
    lassign [dict get $rows_by_y $y] row_left row_right site_width height orient
    set x [expr {$row_left + (($centre_x - $window / 2 - $row_left) / $site_width) * $site_width}]
    set limit [expr {min($x + $window, $row_right)}]
    set x [expr {max($x, $row_left)}]
    while {$index < [llength $members] && $x < $limit} {
      set inst [lindex $members $index]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $limit} break
      if {[site_free $taken $y $x [expr {$x + $width}]]} {
        $inst setOrient $orient
        $inst setLocation $x $y
        dict lappend taken $y [list $x [expr {$x + $width}]]
        incr index
        set x [expr {$x + $width}]
      } else {
        set x [expr {$x + $site_width}]
      }
    }
    if {$index == [llength $members]} break
  }
  if {$index < [llength $members]} { error "spare: cluster $prefix does not fit" }
}
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect

# cluster spread
set report [open $build/spare_first.rpt w]
puts $report [format "clusters %d x %d, pitch %.2f x %.2f um" $columns $rows \
  [expr {$step_x / double($dbu)}] [expr {$step_y / double($dbu)}]]
puts $report "spare cells [llength $spares]"
set widest 0.0
foreach inst $spares {
  regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> column row
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set core [$block getCoreArea]
  set centre_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
  set centre_y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
  set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
  if {$distance > $widest} { set widest $distance }
}
puts $report [format "largest distance of a spare cell from its cluster centre %.2f um" $widest]
close $report

write_db $build/5_spare.odb
