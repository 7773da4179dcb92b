source [file dirname [info script]]/../../flow/platform.tcl
source [file dirname [info script]]/../../flow/stage.tcl
source [file dirname [info script]]/../../flow/threshold_views.tcl

set start $::env(M2_START)
set ::clock_tree_built 1
read_stage $build/$start.odb

# The base's setup margin may have swapped cells to SLVT of the same footprint, also
# where the settings name LVT alone.
read_slvt_corner_views
foreach corner {slow fast} { read_spef -corner $corner $build/$start.spef }
hold_scan_enable

# worst setup slack and slew at each net's driver
set channel [open $build/m2_slack.txt w]
set slews [open $build/m2_slew.txt w]
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      puts $channel "[$net getName] [get_property $pin slack_max]"
      puts $slews "[$net getName] [get_property $pin slew_max]"
    }
    break
  }
}
close $channel
close $slews
