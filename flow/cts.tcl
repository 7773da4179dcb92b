source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage.tcl

read_stage $build/7_dplace.odb
free_scan_enable

# The register files' clock pins are taken off their gates while the tree is built, so
# that each gate is placed and clustered like a flop on the register tree.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# The derivative places each macro's clock gates beside the macro's clock pins, so that
# the wire from the gate to the macro stays short.
if {$macro_gate_site eq "pin"} {
  set gap [expr {round([lindex $macro_halo 0] * [$block getDbUnitsPerMicron])}]
  foreach item $macro_clocks {
    lassign $item iterm net_name
    set gate [[[$block findNet $net_name] getFirstOutput] getInst]
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - $gap - [[$gate getMaster] getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $gap}]
    }
    $gate setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $gate setPlacementStatus PLACED
  }
  detailed_placement
}

# tree
clock_tree_synthesis {*}$cts_limits -sink_clustering_size $clock_cluster_size

if {$gate_feeds eq "arrival"} {
  source [file dirname [info script]]/gate_feeds.tcl
} else {
  # The macro pins go back on their gates, and each gate moves from its leaf net up to
  # the net that feeds the leaf buffer. The gate's own delay then takes the place of the
  # leaf buffer's, and the macros are clocked with the registers rather than a gate
  # delay after them, which would add that delay to the 50 ps hold of every macro input.
  # The wrapper's gate is also made larger, for a sharp edge at the macro pin.
  set gate_master [[ord::get_db] findMaster $macro_gate_cell]
  foreach item $macro_clocks {
    lassign $item iterm net_name
    set gated [$block findNet $net_name]
    $iterm connect $gated
    set gate [[$gated getFirstOutput] getInst]
    set gate_clock [$gate findITerm CLK]
    set leaf [[$gate_clock getNet] getFirstOutput]
    if {[$gate getMaster] ne $gate_master} { $gate swapMaster $gate_master }
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
      puts "cts: [$gate getName] stays on its leaf net"
      continue
    }
    set feed [[[$leaf getInst] findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $feed
  }
}
source [file dirname [info script]]/scan_reorder.tcl
detailed_placement

# port delays follow the tree from here on
set ::clock_tree_built 1
uplevel #0 [list read_sdc $::env(SDC_FILE)]
set_timing_model
free_scan_enable

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
keep_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/8_cts.odb
estimate_parasitics -placement
report_stage cts
report_cts -out_file $build/cts_tree.rpt
