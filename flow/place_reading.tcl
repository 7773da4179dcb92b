source [file dirname [info script]]/platform.tcl

# The worst setup path into the load-query search on a placed database, or the path
# from READING_FROM to READING_TO, read with the placement estimate under one of four
# ways of loading it:
#   placement  as the placement stage of releases 1.0 to 1.4 loads it: the SS views in
#              one corner, the platform's wire RC, no extraction rules
#   rules      the same with the extraction rules
#   corners    the slow and fast corners of the later stages, without the rules
#   stage      the common stage loader: both corners and the extraction rules
# The report gives the path's slack, cells and each net's capacitance.
set loader $::env(READING_LOADER)
# "flow" reads as the placement stage's settings load
if {$loader eq "flow"} {
  set loader [expr {$place_timing_views eq "stage" ? "stage" : "placement"}]
}
set stage $::env(READING_STAGE)
set corner_option {}
switch -- $loader {
  placement - rules {
    read_db $build/$stage.odb
    read_timing_views
    read_sdc $::env(SDC_FILE)
    set_timing_model
    if {$loader eq "rules"} { read_extraction_rules }
  }
  corners {
    define_corners slow fast
    read_db $build/$stage.odb
    foreach file $::liberty_files {
      read_liberty -corner slow $file
      read_liberty -corner fast [string map {_SS_ _FF_} $file]
    }
    read_sdc $::env(SDC_FILE)
    set_timing_model
    set corner_option {-corner slow}
  }
  stage {
    source [file dirname [info script]]/stage.tcl
    read_stage $build/$stage.odb
    set corner_option {-corner slow}
  }
  default { error "place_reading: unknown loader $loader" }
}
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set ends {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match u_search0.* $name] || [string match u_search1.* $name]} { lappend ends $cell }
}
set paths [find_timing_paths -from [all_registers] -to $ends -path_delay max {*}$corner_option \
  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { error "place_reading: no timed path into the search" }
set path [lindex $paths 0]
set start [get_full_name [$path startpoint]]
set end [get_full_name [$path pin]]
# a path named by READING_FROM and READING_TO is read in place of the worst one, so that
# the loaders can be compared on the same path
if {[info exists ::env(READING_FROM)]} {
  set start $::env(READING_FROM)
  set end $::env(READING_TO)
  set path [lindex [find_timing_paths -from $start -to $end -path_delay max {*}$corner_option] 0]
  if {$path eq ""} { error "place_reading: no path from $start to $end" }
}

set report $build/place_reading_${stage}_$::env(READING_LOADER).rpt
set channel [open $report w]
puts $channel [format "loader %s stage %s search path %.1f ps %d cells %s to %s" $loader $stage \
  [expr {[$path slack] * 1e12}] [expr {[llength [$path points]] / 2}] $start $end]
close $channel
report_checks -from $start -to $end -path_delay max {*}$corner_option -fields {capacitance fanout} \
  -format full -digits 2 >> $report
