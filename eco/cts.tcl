source [file dirname [info script]]/../flow/platform.tcl
source [file dirname [info script]]/../flow/stage.tcl

read_stage $build/7_dplace.odb
source [file dirname [info script]]/../tools/frozen_repair.tcl
free_scan_enable

# The register files' clock pins are taken off their gates while the tree is built, so
# that each gate is placed and clustered like a flop on the register tree.
set block [ord::get_db_block]
set macro_clocks {}
set feed_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# tree
clock_tree_synthesis {*}$cts_limits -sink_clustering_size $clock_cluster_size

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
  lappend feed_drivers [[$feed getFirstOutput] getInst]
}

# In the narrower outline one feed buffer can take the gates of several macros, up to
# 48 um away, on top of its leaf buffers: a BUFx2 so loaded took 90 ps against 45 ps
# for the others, and clocked seven macro pins 70 ps after the rest (run t9). Each feed
# buffer that takes a gate is therefore as strong as the tree's trunk buffers.
set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach driver [lsort -unique $feed_drivers] {
  if {[$driver getMaster] ne $feed_master} {
    puts "cts: [$driver getName] [[$driver getMaster] getName] becomes [$feed_master getName]"
    $driver swapMaster $feed_master
  }
}
detailed_placement

# port delays follow the tree from here on
set ::clock_tree_built 1
uplevel #0 [list read_sdc $::env(SDC_FILE)]
set_timing_model
free_scan_enable

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin {*}$repair_limits
repair_timing -hold -hold_margin $hold_margin {*}$repair_limits
keep_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/8_cts.odb
estimate_parasitics -placement
report_stage cts
report_cts -out_file $build/cts_tree.rpt
