source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage.tcl

# The load-query search's worst setup path at SS on one stage's layout: its cells, its
# logic depth without buffers and inverters, and the fan-out of the query registers,
# both the loads on each register's own net and the gates that its buffer tree reaches.
set stage $::env(PATHS_STAGE)
if {$stage ni {6_place 7_dplace}} { set ::clock_tree_built 1 }
read_stage $build/$stage.odb
if {[file exists $build/$stage.spef]} {
  foreach corner {slow fast} { read_spef -corner $corner $build/$stage.spef }
} else {
  estimate_parasitics -placement
}
hold_scan_enable

set ends {}
set queries {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![string match u_search* $name]} continue
  lappend ends $cell
  if {[regexp {^u_search[01]\.query_} $name]} { lappend queries $cell }
}
if {![llength $queries]} { error "search_path: no query register" }
set path [lindex [find_timing_paths -from [all_registers] -to $ends -path_delay max -corner slow \
  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
if {$path eq ""} { error "search_path: no timed path into the search" }

set cells {}
foreach point [$path points] {
  set pin [$point pin]
  if {[$pin is_top_level_port]} continue
  set instance [get_full_name [$pin instance]]
  if {[lsearch -exact $cells $instance] < 0} { lappend cells $instance }
}
set block [ord::get_db_block]
set repeaters 0
foreach instance $cells {
  set master [[[$block findInst $instance] getMaster] getName]
  if {[string match BUF* $master] || [string match INV* $master]} { incr repeaters }
}

# loads of each query register, through buffers and inverters to the first logic gate
proc leaf_loads {net} {
  set count 0
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend stack [$pin getNet] }
        }
      } else {
        incr count
      }
    }
  }
  return $count
}
set direct {}
set reached {}
foreach cell $queries {
  set inst [$block findInst [get_full_name $cell]]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  lappend direct [expr {[llength [$net getITerms]] - 1}]
  lappend reached [leaf_loads $net]
}
proc average {values} { expr {double([tcl::mathop::+ {*}$values]) / [llength $values]} }

set report [open $build/search_path_$stage.rpt w]
puts $report [format "stage %s: %.1f ps, %d cells, depth %d without %d buffers and inverters, %s to %s" $stage \
  [expr {[$path slack] * 1e12}] [llength $cells] [expr {[llength $cells] - $repeaters}] $repeaters \
  [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
puts $report [format "query registers %d: own net fan-out %.1f average, %d largest; gates reached %.1f average, %d largest" \
  [llength $direct] [average $direct] [tcl::mathfunc::max {*}$direct] [average $reached] [tcl::mathfunc::max {*}$reached]]
close $report
