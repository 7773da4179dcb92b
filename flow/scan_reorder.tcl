# Chains are stitched again once the tree is built. Each chain takes its band of rows as
# before, and the flops of one clock leaf follow one another, so that most shift paths
# start and end on the same leaf buffer, see nearly the same clock and need no hold
# buffers. Within its half of the band each leaf's flops run in the chain's direction.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set leaf [[[$inst findITerm CLK] getNet] getName]
  lappend flops [list $inst $x $y $leaf]
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]

# the chain starts at the net behind its scan input's port buffer
proc chain_head {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { return [$pin getNet] }
    }
  }
  return $net
}

# and ends at the input of its scan output's port buffer
proc chain_tail {block chain net} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $net
      return
    }
  }
  $port disconnect
  $port connect $net
}

set crossings 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set heights [lsort -integer [lmap item $band { lindex $item 2 }]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]

  # leaf groups, each placed in the half of the band that holds its centre
  set groups [dict create]
  foreach item $band { dict lappend groups [lindex $item 3] $item }
  set lower {}
  set upper {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach item $members {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set size [llength $members]
    set entry [list [expr {$sum_x / $size}] $members]
    if {$sum_y / $size < $middle} { lappend lower $entry } else { lappend upper $entry }
  }
  set order {}
  foreach entry [lsort -integer -index 0 $lower] {
    lappend order {*}[lsort -integer -index 1 [lindex $entry 1]]
  }
  foreach entry [lsort -integer -decreasing -index 0 $upper] {
    lappend order {*}[lsort -integer -decreasing -index 1 [lindex $entry 1]]
  }

  set previous [chain_head $block $chain]
  set previous_leaf ""
  foreach item $order {
    set scan_input [[lindex $item 0] findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[[lindex $item 0] findITerm QN] getNet]
    if {$previous_leaf ne "" && $previous_leaf ne [lindex $item 3]} { incr crossings }
    set previous_leaf [lindex $item 3]
  }
  chain_tail $block $chain $previous
}
puts "scan: $count flops stitched again by clock leaf, $crossings shift paths between leaves"

# buffers left driving nothing once their scan inputs moved
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    if {[$inst isDoNotTouch]} continue
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { set net [$pin getNet] }
    }
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    puts "scan: [$inst getName] drives nothing after the new stitching and is removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}
