source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage.tcl

# The worst setup path of each named group of registers at SS in the flow's timer, as
# the runs table reads it after the routed repair: its slack and its cells (two points
# a cell). A group with no timed path between its registers fails the report.
set stage $::env(PATHS_STAGE)
set ::clock_tree_built 1
read_stage $build/$stage.odb
foreach corner {slow fast} { read_spef -corner $corner $build/$stage.spef }
hold_scan_enable

set groups {
  u_coal.slot_line_q* u_coal.buffered_q*
  u_coal.in_head_q* u_coal.slot_line_q*
  u_seq.gen_step* u_seq.gen_addr1*
  u_seq.dq_stride_q* u_seq.base1_sum_q*
  u_coal.read_line_q* u_coal.turn_mask_q*
}
set report [open $build/named_paths_$stage.rpt w]
puts $report "worst setup path of each group, corner slow, stage $stage"
foreach {from to} $groups {
  set ends [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max -corner slow]
  if {![llength $ends]} {
    puts "named_paths: FAIL, no timed path from $from to $to"
    exit 1
  }
  set end [lindex $ends 0]
  puts $report [format "%-22s %-22s %8.1f ps %3d cells  %s to %s" $from $to [expr {[$end slack] * 1e12}] \
    [expr {[llength [$end points]] / 2}] [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
}
close $report
