source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage.tcl

# The worst setup path at SS of each class of paths on one stage's layout: placement
# reads estimated wires, a routed stage its own SPEF. A class that has no timed path
# fails the report.
set stage $::env(PATHS_STAGE)
if {$stage ni {6_place 7_dplace}} { set ::clock_tree_built 1 }
read_stage $build/$stage.odb
if {[file exists $build/$stage.spef]} {
  foreach corner {slow fast} { read_spef -corner $corner $build/$stage.spef }
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
hold_scan_enable

# register classes by the unit that holds the capturing register
set classes {
  load_query_search {u_search0.* u_search1.*}
  coalescer_tag_allocate {u_coal.*}
  sequencer_address {u_seq.*}
  store_queue_extract {u_stq.* u_stores.* u_extract.* u_l1out.*}
}
set registers {}
foreach cell [all_registers -cells] { lappend registers [get_full_name $cell] }
set report [open $build/path_classes_$stage.rpt w]
puts $report "worst setup path of each class, corner slow, stage $stage, $wires"

proc report_class {report name paths} {
  if {![llength $paths]} {
    puts "path_classes: FAIL, no timed path in class $name"
    exit 1
  }
  set path [lindex $paths 0]
  set failing 0
  foreach other $paths { if {[$other slack] < 0} { incr failing } }
  puts $report [format "%-24s %8.1f ps %3d cells %5d of %5d ends failing  %s to %s" $name \
    [expr {[$path slack] * 1e12}] [expr {[llength [$path points]] / 2}] $failing [llength $paths] \
    [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}

foreach {name patterns} $classes {
  set ends {}
  foreach pattern $patterns { lappend ends {*}[lsearch -all -inline -glob $registers $pattern] }
  set paths [find_timing_paths -from [all_registers] -to [get_cells $ends] -path_delay max -corner slow \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  report_class $report $name $paths
}

# ports at their budgets
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} { lappend inputs $port }
}
report_class $report port_inputs [find_timing_paths -from $inputs -path_delay max -corner slow \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
report_class $report port_outputs [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
close $report
