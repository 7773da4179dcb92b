# Repair and reports see the slow and the fast corner at once. The register files have
# one typical view, so both corners read it and the SDC derates it.
define_corners slow fast

proc read_corner_views {} {
  foreach file $::liberty_files {
    read_liberty -corner slow $file
    read_liberty -corner fast [string map {_SS_ _FF_} $file]
  }
}

proc read_stage {database} {
  read_db $database
  read_corner_views
  uplevel #0 [list read_sdc $::env(SDC_FILE)]
  set_timing_model
  read_extraction_rules
}

# The kit has one set of extraction rules, so both corners read the same parasitics.
# Extraction hands the timer nothing by itself: it goes through the SPEF file.
proc extract_stage {stage} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}$::extraction_options
  write_spef $::build/$stage.spef
  foreach corner {slow fast} { read_spef -corner $corner $::build/$stage.spef }
}

# A route that ends with a few knots goes on from its own wires in a further call.
proc route_until_clean {report} {
  for {set call 1} {$call <= $::route_calls} {incr call} {
    detailed_route -output_drc $report -verbose 1
    set channel [open $report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "route: call $call leaves $violations violations"
    if {$violations == 0} break
  }
}

# Repairs keep scan_en free, so that shift paths get hold repair too. Reports hold it
# low again, as the functional mode does.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Every input port meets a buffer of its own, as sign-off asks. The first call skips a
# port that already drives one buffer, and later repairs may rebuild a gate onto that
# port's net beside the buffer, or take a port buffer out of a critical path. Called
# after each repair, it buffers only the inputs left without one. Outputs keep the
# buffers of the first call: a further call would add a buffer at every output again.
proc keep_port_buffers {} {
  buffer_ports -inputs -buffer_cell $::port_buffer
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

proc report_stage {name} {
  set prefix $::build/$name
  hold_scan_enable
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > ${prefix}_hold.rpt

  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $::tap_cell && $master ni $::filler_cells} { incr cells }
  }
  set summary ${prefix}_summary.rpt
  set channel [open $summary w]
  puts $channel "cells $cells"
  close $channel
  report_worst_slack -max -digits 1 >> $summary
  report_tns -max -digits 1 >> $summary
  report_worst_slack -min -digits 1 >> $summary
  report_tns -min -digits 1 >> $summary
  report_design_area >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
  free_scan_enable
}
