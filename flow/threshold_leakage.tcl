source [file dirname [info script]]/platform.tcl

# Leakage at TT of the final layout as built, then with every SLVT cell swapped for its
# LVT twin of the same footprint: the difference is the leakage that SLVT adds. The
# swap is made in memory only; nothing is written back.
set stage $::env(LEAKAGE_STAGE)
read_db $build/$stage.odb
foreach file $liberty_files { read_liberty [string map {_SS_ _TT_} $file] }
read_sdc $::env(SDC_FILE)
set_timing_model

proc leakage_mw {} {
  lassign [sta::design_power [sta::cmd_corner]] internal switching leakage total
  return [expr {$leakage * 1e3}]
}

set cells 0
set slvt {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { lappend slvt $inst }
}
set as_built [leakage_mw]

set db [ord::get_db]
foreach inst $slvt {
  set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  if {$twin eq "NULL"} {
    puts "threshold_leakage: FAIL, no LVT twin of [[$inst getMaster] getName]"
    exit 1
  }
  $inst swapMaster $twin
}
set all_lvt [leakage_mw]

set report [open $build/threshold_leakage_$stage.rpt w]
puts $report [format "stage %s, corner TT, every cell but taps and fillers" $stage]
puts $report [format "cells %d, SLVT %d (%.2f%%)" $cells [llength $slvt] [expr {100.0 * [llength $slvt] / $cells}]]
puts $report [format "leakage as built %.4f mW, with LVT twins %.4f mW, added by SLVT %.4f mW" \
  $as_built $all_lvt [expr {$as_built - $all_lvt}]]
close $report
