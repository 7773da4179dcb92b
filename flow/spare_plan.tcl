# Clusters stand on a grid of about 30 um over the core, so that a fix's gate is never
# more than one pitch of wire from the logic that it joins.
set spare_pitch 30.0

# cluster mix, from the cells that the netlist uses
set spare_mix {
  INVx1_ASAP7_75t_L 4
  BUFx2_ASAP7_75t_L 3
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4
  AOI21x1_ASAP7_75t_L 3
  OAI21x1_ASAP7_75t_L 3
  AOI22x1_ASAP7_75t_L 6
  OAI22x1_ASAP7_75t_L 3
  XOR2x2_ASAP7_75t_L 2
  SDFHx1_ASAP7_75t_L 2
}

# width of the rows of a cluster laid in ahead of the logic
set spare_cluster_width 5.4

# inputs tied low, a few dozen pins a tie cell
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 24

# setup margin kept after the spare cells are routed, 4 ps over the routed repair's
set spare_setup_margin [expr {$recovery_margin + 4}]

# cluster grid over the core, steps in database units
proc spare_grid {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]
  set columns [expr {int(ceil($core_width / ($::spare_pitch * $dbu)))}]
  set rows [expr {int(ceil($core_height / ($::spare_pitch * $dbu)))}]
  set step_x [expr {$core_width / $columns}]
  set step_y [expr {$core_height / $rows}]
  puts "spare: $columns x $rows clusters, pitch [format %.2f [expr {$step_x / double($dbu)}]] x [format %.2f [expr {$step_y / double($dbu)}]] um"
  return [list $columns $rows $step_x $step_y]
}

# Each cluster's cells stand at its centre, to be legalised by the caller. Their inputs
# are tied low through tie cells of the cluster, a few dozen pins each.
proc create_spare_clusters {columns rows step_x step_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set tie_master [[ord::get_db] findMaster $::spare_tie_cell]
  set spares {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {int($core_x + ($column + 0.5) * $step_x)}]
      set y [expr {int($core_y + ($row + 0.5) * $step_y)}]
      set prefix spare_${column}_${row}

      # cluster cells
      set inputs {}
      foreach {master_name count} $::spare_mix {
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

      # tie cells
      set ties [expr {int(ceil([llength $inputs] / double($::spare_tie_fanout)))}]
      for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master ${prefix}_tielo_$tie]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        set net [odb::dbNet_create $block ${prefix}_tie_$tie]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
        }
        foreach iterm [lrange $inputs [expr {$tie * $::spare_tie_fanout}] [expr {($tie + 1) * $::spare_tie_fanout - 1}]] {
          $iterm connect $net
        }
      }
    }
  }
  return $spares
}
