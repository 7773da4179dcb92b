source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage.tcl

read_stage $build/6_place.odb
free_scan_enable

# The netlist ties each scan output low through a buffer. Stitching takes the ports
# away, so the buffers and ties drive nothing, and their nets still carry the port
# names, which the written netlist would then have to rename.
set block [ord::get_db_block]
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} continue
    if {[$inst isDoNotTouch]} continue
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { set net [$pin getNet] }
    }
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}

# port buffers
buffer_ports -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin
keep_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/7_dplace.odb
estimate_parasitics -placement
report_stage dplace
