source [file dirname [info script]]/platform.tcl

set stage $::env(HOLD_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

proc hold_buffer {inst} { regexp {^hold[0-9]+$} [$inst getName] }

# whether the chain of hold and port buffers ahead of a buffer starts at an input port
proc from_port {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(hold|input)[0-9]+$} [$inst getName]]} { return 0 }
  }
}

# Each buffer is counted once, by the first pins past its chain of hold buffers.
set counts [dict create "macro inputs" 0 "scan inputs" 0 "input ports" 0 "register paths" 0 "output ports" 0]
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  set kinds {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set net [[$current findITerm Y] getNet]
    if {[llength [$net getBTerms]]} { lappend kinds "output ports" }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set next [$load getInst]
      if {[hold_buffer $next]} {
        lappend todo $next
      } elseif {[[$next getMaster] getName] eq $macro_master} {
        lappend kinds "macro inputs"
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend kinds "scan inputs"
      } else {
        lappend kinds functional
      }
    }
  }
  foreach kind {"macro inputs" "scan inputs" functional "output ports"} {
    if {$kind ni $kinds} continue
    if {$kind eq "functional"} { set kind [expr {[from_port $inst] ? "input ports" : "register paths"}] }
    dict incr counts $kind
    break
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "hold_buffers: FAIL, no hold buffer in $stage"
  exit 1
}
set report [open $build/hold_buffers_$stage.rpt w]
puts $report "hold buffers of $stage by the pins they serve"
dict for {kind count} $counts { puts $report [format "%-16s %6d" $kind $count] }
puts $report [format "%-16s %6d" total $total]
close $report
