source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/threshold_views.tcl

# One corner a session, as sign-off times them.
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
set corner_map [dict get {slow {} fast {_SS_ _FF_}} $corner]

read_db $build/$stage.odb
foreach file [layout_liberty_files] { read_liberty [string map $corner_map $file] }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_timing_model
read_extraction_rules
set spef $build/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Skew and insertion delay are taken over the flops and the macro pins. The clock gates
# are listed apart, since the tree reaches them early on purpose. Latency is the late
# arrival at the pin, derates included.
proc sink_group {pin} {
  set master [get_property [get_property $pin instance] ref_name]
  if {$master eq $::macro_master} { return macros }
  if {[string match ICG* $master]} { return gates }
  return registers
}

set latency [dict create registers {} gates {} macros {} sinks {}]
set macro_rows {}
set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set sinks [concat [all_registers -clock_pins] [get_pins -of_objects $gates -filter "name == CLK"] \
  [get_pins -of_objects $macros -filter "is_clock == 1"]]
set seen {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
  set group [sink_group $pin]
  dict lappend latency $group $arrival
  if {$group ne "gates"} { dict lappend latency sinks $arrival }
  if {$group eq "macros"} {
    lappend macro_rows [list [get_full_name $pin] $arrival [get_property $pin slew_max_rise]]
  }
}

set report [open $build/clock_${stage}_$corner.rpt w]
puts $report "clock clk, stage $stage, corner $corner, late arrival at the pin (ps)"
puts $report [format "%-10s %6s %8s %8s %8s %8s" group sinks min mean max skew]
foreach group {registers gates macros sinks} {
  set values [dict get $latency $group]
  if {![llength $values]} continue
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $low $mean $high [expr {$high - $low}]]
}
puts $report ""
puts $report [format "%-48s %8s %8s" "macro pin" latency slew]
foreach row [lsort -index 0 $macro_rows] {
  puts $report [format "%-48s %8.1f %8.1f" {*}$row]
}
close $report

# Gate enables, setup slack at the slow corner. A gate's clock pin sits above the leaf
# buffers, so its enable has a shorter cycle than a flop's data input.
if {$corner eq "slow"} {
  set enable_rows {}
  foreach pin [get_pins -of_objects $gates -filter "name == ENA"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      puts "clock_report: no setup check at [get_full_name $pin]"
      exit 1
    }
    lappend enable_rows [list [get_full_name $pin] $slack]
  }
  set report [open $build/clock_${stage}_$corner.rpt a]
  puts $report ""
  puts $report [format "%-48s %8s" "gate enable, worst first" slack]
  foreach row [lsort -real -index 1 $enable_rows] {
    puts $report [format "%-48s %8.1f" {*}$row]
  }
  close $report
}
