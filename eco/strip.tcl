source [file dirname [info script]]/../flow/platform.tcl

read_db $::env(FROZEN_DB)

# cell libraries of the settings that the frozen layout does not hold yet
foreach lef [lrange $lef_files 1 end] {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} { read_lef -library $lef }
}
read_timing_views
set block [ord::get_db_block]
set removed [dict create]

# fill and taps
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_cells} {
    odb::dbInst_destroy $inst
    dict incr removed fill
  } elseif {$master eq $tap_cell} {
    odb::dbInst_destroy $inst
    dict incr removed taps
  }
}

# wiring and the power grid
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
      dict incr removed special_wires
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    dict incr removed routed_nets
  }
  $net clearGuides
  $net setNonDefaultRule NULL
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
      dict incr removed supply_pins
    }
  }
}

# Buffers from the tree builder and the repairs are found by the names that these
# steps give them. The few buffers that synthesis placed and repair kept stay.
set kinds {
  clock_tree {^clkbuf_}
  hold {^hold[0-9]+$}
  repair {^(rebuffer|load_slew)[0-9]+$}
  port {^(input|output)[0-9]+$}
}
foreach {kind pattern} $kinds {
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
  }
  if {[llength $names]} { remove_buffers {*}$names }
  dict set removed ${kind}_buffers [llength $names]
}
set inserted [join [dict values $kinds] |]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {[regexp $inserted [$inst getName]]} { error "buffer [$inst getName] is left in the netlist" }
  dict incr removed synthesized_buffers_kept
}

# The repairs also buffered with inverters. Each tree of them is collapsed onto its
# root net: loads of even depth go back to the root, and loads of odd depth share the
# first inverter of the tree, so the logic stays as it was.
proc is_repair_inverter {inst} {
  expr {[regexp {^rebuffer[0-9]+$} [$inst getName]] && [string match INV* [[$inst getMaster] getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "[$inst getName] has no input"
}

set roots {}
foreach inst [$block getInsts] {
  if {![is_repair_inverter $inst]} continue
  set net [[input_iterm $inst] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_repair_inverter [$driver getInst]]} { lappend roots $inst }
}

set kept_inverters 0
set collapsed 0
set port_trees 0
set port_inverters 0
foreach root $roots {
  set root_net [[input_iterm $root] getNet]
  set tree {}
  set loads {}
  set has_port 0
  set queue [list [list $root 1]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item inst depth
    lappend tree $inst
    set net [output_net $inst]
    if {[llength [$net getBTerms]]} { set has_port 1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_repair_inverter $load]} {
        lappend queue [list $load [expr {$depth + 1}]]
      } else {
        lappend loads [list $iterm [expr {$depth % 2}]]
      }
    }
  }
  # a tree that ends on a port keeps its inverters, so the port keeps its own net
  if {$has_port} {
    incr port_trees
    incr port_inverters [llength $tree]
    continue
  }
  set inverted [output_net $root]
  foreach item $loads {
    lassign $item iterm odd
    $iterm disconnect
    $iterm connect [expr {$odd ? $inverted : $root_net}]
  }
  foreach inst [lrange $tree 1 end] {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    incr collapsed
  }
  if {[llength [$inverted getITerms]] > 1} {
    incr kept_inverters
  } else {
    odb::dbInst_destroy $root
    odb::dbNet_destroy $inverted
    incr collapsed
  }
}
dict set removed repair_inverters $collapsed
dict set removed repair_inverters_kept $kept_inverters
dict set removed repair_inverter_trees_on_ports $port_trees
dict set removed repair_inverters_on_ports $port_inverters

# standard cells lose their places, macros keep theirs until the new floorplan
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}

set report [open $build/strip.rpt w]
dict for {kind count} $removed { puts $report "$kind $count" }
puts $report "cells [llength [$block getInsts]]"
close $report

write_db $build/1_strip.odb
write_verilog $build/1_strip.v
